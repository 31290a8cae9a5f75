# Placed timing at the slow corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Count what is timed
set block [ord::get_db_block]
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master]} {
        incr scan_flops
    } elseif {[string match "ICG*" $master]} {
        incr clock_gates
    }
}
puts "Timed with $scan_flops scan flops and $clock_gates clock gates, ideal clocks"

# Report the worst paths
puts [format "Worst setup slack at the slow corner: %.1f ps" [sta::worst_slack -max -corner slow]]
report_tns -digits 1
set report $::env(REPORTS_DIR)/3_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -corner slow -format end -group_path_count 20 -digits 1 >> $report
report_checks -path_delay max -corner slow -format summary -group_path_count 20 -digits 1
puts "Worst paths in $report"
