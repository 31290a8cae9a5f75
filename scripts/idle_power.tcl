# Idle and full-load power at the typical corner

# Read the design
read_db $::env(POWER_ODB)

# Read the typical corner: TT, 0.7 V, 25 C
# The kit's Liberty warns of timing groups on output pins at every read, so that warning is silenced.
suppress_message STA 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [lsort [glob $nldm/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_2*.lib*]]
lappend libraries $nldm/fakeregfile_32x46.lib
foreach library $libraries {
    read_liberty $library
}
puts "idle_power: corner TT, 0.7 V, 25 C, from [llength $libraries] Liberty files (RVT, LVT, SLVT and the macro)"

# Read the constraints
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Extract parasitics unless a SPEF is given
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    puts "idle_power: parasitics from $::env(POWER_SPEF)"
    read_spef $::env(POWER_SPEF)
} else {
    puts "idle_power: extracting parasitics"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(POWER_OUT)/outcrop_sch.spef
    read_spef $::env(POWER_OUT)/outcrop_sch.spef
}
report_parasitic_annotation

# Annotate one run and measure it
# design_power gives internal, switching, leakage and total power for the whole design,
# then for sequential, combinational, clock, macro and pad cells, in watts.
proc measure {run} {
    puts "idle_power: activity of the $run run"
    read_vcd -scope power_dump/bench/dut $::env(POWER_OUT)/$run.vcd
    set report [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
    puts $report
    set annotated 0
    set missing 0
    foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $report] {
        if {$origin eq "unannotated"} {
            set missing $count
        } else {
            incr annotated $count
        }
    }
    if {$annotated == 0} {
        puts "idle_power: no pin of the $run run has activity"
        puts "IDLE POWER FAIL"
        exit 1
    }
    set share [expr {100.0 * $annotated / ($annotated + $missing)}]
    report_power
    set power [sta::design_power [sta::cmd_scene]]
    set total [expr {1000.0 * [lindex $power 3]}]
    set macros [expr {1000.0 * [lindex $power 19]}]
    return [list $total $macros [expr {$total - $macros}] $share]
}

set idle [measure idle]
set sustained [measure sustained]
set shelf [measure shelf]

# Report the three runs
set activity {
    idle "+test=idle, 600 cycles without a valid micro-op"
    sustained "+test=sustained, the sustained run"
    shelf "+test=full, shelf-only drain from the banks"
}
puts ""
puts "idle_power: corner TT, 0.7 V, 25 C"
puts [format "%-10s %10s %10s %18s %15s  %s" run "total mW" "macros mW" "standard cells mW" "pins annotated" activity]
foreach run {idle sustained shelf} {
    lassign [set $run] total macros cells share
    puts [format "%-10s %10.3f %10.3f %18.3f %14.1f%%  %s" $run $total $macros $cells $share [dict get $activity $run]]
}
set ratio [expr {100.0 * [lindex $idle 2] / [lindex $sustained 2]}]
puts [format "idle over sustained, standard cells: %.1f%% (at most 15%%)" $ratio]
puts [format "idle over shelf, standard cells: %.1f%% (not judged, the shelf run is not the full load)" [expr {100.0 * [lindex $idle 2] / [lindex $shelf 2]}]]

# Judge the ratio and the annotation
set passed [expr {$ratio <= 15.0}]
foreach run {idle sustained shelf} {
    if {[lindex [set $run] 3] < 95.0} {
        puts "idle_power: under 95% of the pins of the $run run have activity"
        set passed 0
    }
}
if {$passed} {
    puts "IDLE POWER PASS"
} else {
    puts "IDLE POWER FAIL"
    exit 1
}
