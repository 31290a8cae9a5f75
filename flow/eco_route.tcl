# Detailed route after the post-route repair round

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set checkpoint $::env(RESULTS_DIR)/5_2_eco_grt.odb
set spef $::env(RESULTS_DIR)/5_2_eco_route.spef

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Route, and route again after a pin without access point (DRT-1231). The router can
# stop so on nets that the repair did not touch: their wires are destroyed as well,
# the database is saved with them destroyed, and the router runs again.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {![string match "*DRT-1231*" $message] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
        error $message
    }
    set nets [dict create]
    foreach line [split $log "\n"] {
        if {![string match "*DRT-1231*" $line]} {
            continue
        }
        foreach word [split $line " "] {
            set word [string trim $word ".,:;()'\""]
            set net [$block findNet $word]
            if {$net eq "NULL"} {
                set iterm [$block findITerm $word]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    if {[dict size $nets] == 0} {
        utl::error FLW 975 "DRT-1231 named no net or pin of this block."
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "ECO route: destroyed the wires of $name (DRT-1231)"
    }
    orfs_write_db $checkpoint
    utl::warn FLW 976 "Detailed route attempt $attempt stopped at DRT-1231; [dict size $nets] more nets destroyed, routing again."
}

check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 977 "The ECO left unrouted nets."
}

# Write the routed database before extracting: extract_parasitics drops the router's
# patch wires from the database it works on (runs/r15_gate_split.rst)
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# Extract and report both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
puts [format "ECO after route: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF, %d slew, %d capacitance violations" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
report_tns -digits 1
