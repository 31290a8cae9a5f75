# Placement padding on the select's port multiplexers
#
# In run b1's detailed route every marker left after round 10 sat in one 5.0 by 6.4 um
# box of the select, 146 cells with 967 pins, 91 of them OA22x2: the and-or
# multiplexers that pick the issuing head's word for a port's tag registers
# (runs/r13_route_b1.rst). Their pins all reach for the same few M2 and M3 tracks.
# The high-pin cells (OA22x2, OA222x2, AND4x1, AND5x1) within SELECT_PAD_LEVELS logic
# levels ahead of the select's registers get SELECT_PAD_SITES sites of padding on each
# side, in place of the one site that every other cell gets in detailed placement. The
# padding is not stored in the database, so each stage that legalizes sources this file
# (PRE_DETAIL_PLACE_TCL, PRE_CTS_TCL, PRE_GLOBAL_ROUTE_TCL). Global placement is left
# as it is: padding there spread the wakeup-select loop (runs pX and pM).

proc ::select_pad_cells {} {
    set levels [expr {[info exists ::env(SELECT_PAD_LEVELS)] ? $::env(SELECT_PAD_LEVELS) : 4}]
    set regs [get_cells -quiet {u_select.*}]
    set dpins {}
    foreach cell $regs {
        if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin name] eq "D"} {
                    lappend dpins $pin
                }
            }
        }
    }
    if {[llength $dpins] == 0} {
        error "select_padding: no data pin of a u_select register found"
    }
    set padded {}
    foreach cell [get_fanin -to $dpins -only_cells -flat -levels $levels] {
        set master [get_property $cell ref_name]
        if {[regexp {^(OA22x2|OA222x2|AND4x1|AND5x1)_ASAP7} $master]} {
            lappend padded [get_name $cell]
        }
    }
    return [list [llength $dpins] $padded]
}

set sites [expr {[info exists ::env(SELECT_PAD_SITES)] ? $::env(SELECT_PAD_SITES) : 3}]
lassign [::select_pad_cells] ndpins names
set insts {}
foreach name $names {
    lappend insts [get_cells $name]
}
if {[llength $insts] == 0} {
    error "select_padding: no multiplexer found ahead of the select's $ndpins register data pins"
}
set_placement_padding -instances $insts -left $sites -right $sites
puts "select_padding: $sites sites on each side of [llength $insts] cells ahead of $ndpins select register data pins"
