# Power grid

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid over the whole block, fed from pins on M9
# M6 and M8 both run horizontally, so M7 straps join them.
# M8 and M9 carry the block's whole current from the bumps (about 120 mA a rail), and
# sign-off reads them at 0.401 ohm a square. With 1.6 um straps at 20 um the mesh was
# 5 ohm a square for each rail, and the drop from a bump's point to the cells alone
# was 39 mV, over the 21 mV that 3% allows (run vC). Straps of 1.96 um, the widest the
# rules allow (2 um), at 6 um for each rail with 1.04 um between the rails (the rules'
# spacing at this width is 1 um), make it 1.2 ohm a square. M7 comes every 10.8 um, so
# that M6 carries current at most 5.4 um; M7 has signal tracks to spare (8% used).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.96 -spacing 1.04 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.96 -spacing 1.04 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the V6 cuts to 0.078 um and the V8 cuts to 0.114 um, wider than the
# default arrays, which break the layout deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Collect the macros by their place in the floorplan
# define_pdn_grid takes instances as regular expressions, so each name is quoted.
set payload {}
set shelf {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pattern "^[regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]\$"
    if {[string match "u_payload*" [$inst getName]]} {
        lappend payload $pattern
    } else {
        lappend shelf $pattern
    }
}

# Payload macros
# The sixteen payload macros draw 24 mW in the south band, so their M5 straps cross
# the M4 supply pins at 2.16 um. M6 keeps the core's 5.4 um pitch, because M6 is the
# one horizontal signal layer over the macros, and straps at 2.7 um took a quarter of it.
# Each macro gets its own M7 pairs, since the core's M7 straps miss some of them.
define_pdn_grid -name payload -voltage_domains CORE -macro -instances $payload -halo {0.27 1.08 0.27 1.08}
add_pdn_stripe -grid payload -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid payload -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid payload -layer M7 -width 0.544 -spacing 0.544 -pitch 3.04 -offset 0.4
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
add_pdn_connect -grid payload -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid payload -layers {M7 M8}

# Shelf tag macros
define_pdn_grid -name shelf -voltage_domains CORE -macro -instances $shelf -halo {0.27 1.08 0.27 1.08}
add_pdn_stripe -grid shelf -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid shelf -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid shelf -layer M7 -width 0.544 -spacing 0.544 -pitch 3.04 -offset 0.4
add_pdn_connect -grid shelf -layers {M4 M5}
add_pdn_connect -grid shelf -layers {M5 M6}
add_pdn_connect -grid shelf -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid shelf -layers {M7 M8}
