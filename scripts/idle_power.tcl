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

# Collect the faults, so that one session reports every one of them
set faults {}
proc fault {why} {
    puts "idle_power: $why"
    lappend ::faults $why
}

# Check that a figure is a finite number and not negative
proc figure_fault {figure} {
    if {![string is double -strict $figure] || [regexp -nocase {nan|inf} $figure]} {
        return "not a finite number"
    }
    if {$figure < 0} {
        return "negative"
    }
    return ""
}

# First time stamp after a dump's definitions. A dump that opens late reads with
# negative powers on some netlists (run rc1's) and with the figures of the same dump at
# time zero on others (run h1's), so the time stamp is checked itself.
proc first_stamp {file} {
    set channel [open $file r]
    set body 0
    set stamp ""
    while {[gets $channel line] >= 0} {
        if {[string match {$enddefinitions*} [string trimleft $line]]} {
            set body 1
        } elseif {$body && [string index $line 0] eq "#"} {
            set stamp $line
            break
        }
    }
    close $channel
    return $stamp
}

# Annotate one run and measure it
# design_power gives internal, switching, leakage and total power for the whole design,
# then for sequential, combinational, clock, macro and pad cells, in watts.
proc measure {run} {
    puts "idle_power: activity of the $run run"
    set first [first_stamp $::env(POWER_OUT)/$run.vcd]
    if {$first ne "#0"} {
        fault "$run: the dump starts at '$first', not at time zero"
    }
    read_vcd -scope power_dump/bench/dut $::env(POWER_OUT)/$run.vcd
    set report [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
    puts $report
    set annotated 0
    set missing ""
    foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $report] {
        if {$origin eq "unannotated"} {
            set missing $count
        } else {
            incr annotated $count
        }
    }
    if {$annotated == 0 || $missing eq ""} {
        fault "$run: the activity annotation report gives no annotated or no unannotated count"
        set share ""
    } else {
        if {$missing > 0} {
            fault "$run: $missing pins have no activity"
        }
        set share [expr {100.0 * $annotated / ($annotated + $missing)}]
    }
    report_power
    set power [sta::design_power [sta::cmd_scene]]
    set index 0
    foreach group {design sequential combinational clock macro pad} {
        foreach kind {internal switching leakage total} {
            set figure [lindex $power $index]
            set why [figure_fault $figure]
            if {$why ne ""} {
                fault "$run: $group $kind power of $figure W is $why"
            }
            incr index
        }
    }
    if {[llength $power] != $index} {
        fault "$run: design_power gives [llength $power] figures instead of $index"
    }
    set total [milliwatts [lindex $power 3]]
    set macros [milliwatts [lindex $power 19]]
    set cells ""
    if {$total ne "" && $macros ne ""} {
        set cells [expr {$total - $macros}]
        if {$cells < 0} {
            fault "$run: standard-cell power of $cells mW is negative"
        }
    }
    return [list $total $macros $cells $share]
}

# Convert a figure to mW, or to nothing when it is faulty
proc milliwatts {figure} {
    if {[figure_fault $figure] ne ""} {
        return ""
    }
    return [expr {1000.0 * $figure}]
}

# Format a figure, or a dash in place of one that is missing or faulty
proc show {figure width {places 3}} {
    if {[figure_fault $figure] ne ""} {
        return [format "%${width}s" -]
    }
    return [format "%${width}.${places}f" $figure]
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
    puts [format "%-10s %s %s %s %s%%  %s" $run [show $total 10] [show $macros 10] [show $cells 18] \
        [show $share 14 1] [dict get $activity $run]]
}
if {[figure_fault [lindex $idle 2]] eq "" && [figure_fault [lindex $sustained 2]] eq "" && [lindex $sustained 2] > 0} {
    set ratio [expr {100.0 * [lindex $idle 2] / [lindex $sustained 2]}]
    puts [format "idle over sustained, standard cells: %.1f%% (at most 15%%)" $ratio]
    if {$ratio > 15.0} {
        fault "idle standard-cell power is over 15% of the sustained run's"
    }
} else {
    fault "the idle share has no valid figures to be computed from"
}
if {[figure_fault [lindex $idle 2]] eq "" && [figure_fault [lindex $shelf 2]] eq "" && [lindex $shelf 2] > 0} {
    puts [format "idle over shelf, standard cells: %.1f%% (not judged, the shelf run is not the full load)" [expr {100.0 * [lindex $idle 2] / [lindex $shelf 2]}]]
}

# Give the verdict
if {[llength $faults] == 0} {
    puts "IDLE POWER PASS"
} else {
    puts "idle_power: [llength $faults] faults"
    puts "IDLE POWER FAIL"
    exit 1
}
