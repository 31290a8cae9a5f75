# Post-route ECO on the routed database, before fill cells
#
# Extracts the routed parasitics, repairs slew and capacitance, setup and then hold at
# both corners, legalizes only the new and resized cells, routes their nets again
# incrementally, extracts again and reports. Reads and writes 5_2_route.odb; the flow's
# fill, final report and GDS stages follow (make eco, then make final).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X

# Extract and annotate both corners (the kit has one set of extraction rules)
proc eco_extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc eco_report {label} {
    puts [format "ECO %s: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF, %d slew, %d capacitance violations" \
        $label [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_tns
}

eco_extract $spef
eco_report "before"

# Masters and locations before the repair, to find what it changed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

repair_design_helper
repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
if {[catch {repair_timing_helper -hold -max_buffer_percent 1} message]} {
    puts "Hold repair stopped: $message"
}

# Legalize only the new and resized cells: every other cell is locked meanwhile
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net on a changed cell
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 950 "ECO changed [llength $changed] cells and routes [dict size $nets] nets again."
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

eco_extract $spef
eco_report "after"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
