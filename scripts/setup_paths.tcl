# Worst setup path of every failing endpoint at SS, clock paths expanded

proc give_up {why} {
    puts "setup_paths: $why"
    puts "SETUP PATHS FAIL"
    exit 1
}

source [file join [file dirname [info script]] sta_routed.tcl]
set sta_tag setup_paths

# Read the design, the slow corner alone, the constraints and the routed parasitics
set odb [setting PATHS_ODB build/flow/results/asap7/outcrop_sch/base/6_final.odb]
set sdc [setting PATHS_SDC constraints/func.sdc]
set out [setting PATHS_OUT build/setup_paths]
sta_read_design $odb $sdc
file mkdir $out
sta_read_corner slow
sta_read_constraints $sdc
sta_read_parasitics [setting PATHS_SPEF ""] $out outcrop_sch_slow
sta_unannotated_drivers

# Write one path for each endpoint with negative slack
set report $out/setup_paths.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
    -format full_clock_expanded -fields {fanout cap} -digits 1 > $report
puts "setup_paths: [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]] failing endpoints written to $report"
