# Routed-database timing set-up shared by scripts/bank_slack.tcl and scripts/clock_skew.tcl
#
# Reads the database, one corner's Liberty, the constraints with the clock tree built and
# the routed parasitics, and lists the drivers without parasitics. The caller defines
# give_up, which prints its reason and the caller's FAIL verdict and exits, and sets
# ::sta_tag, the name that starts every line that these procedures print.

# Take a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the routed database and check that the constraints exist
proc sta_read_design {odb sdc} {
    foreach file [list $odb $sdc] {
        if {![file exists $file]} {
            give_up "$file is missing"
        }
    }
    puts "$::sta_tag: database $odb"
    read_db $odb
}

# Read one corner alone: slow (SS, 0.63 V, 100 C) or fast (FF, 0.77 V, 0 C), and the macro
# The kit's Liberty warns of timing groups on output pins at every read, so that warning is
# silenced. The date in the pattern leaves out the kit's second SIMPLE_RVT_FF file.
proc sta_read_corner {corner} {
    switch -- $corner {
        slow {
            set kit_corner SS
            set conditions "SS, 0.63 V, 100 C"
        }
        fast {
            set kit_corner FF
            set conditions "FF, 0.77 V, 0 C"
        }
        default {
            give_up "the corner is $corner, not slow or fast"
        }
    }
    suppress_message STA 1212
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries [lsort [glob -nocomplain $nldm/asap7sc7p5t_*_{RVT,LVT,SLVT}_${kit_corner}_nldm_2\[12\]*.lib*]]
    if {[llength $libraries] != 15} {
        give_up "[llength $libraries] of the 15 standard-cell Liberty files of $kit_corner found"
    }
    lappend libraries $nldm/fakeregfile_32x46.lib
    foreach library $libraries {
        read_liberty $library
    }
    puts "$::sta_tag: corner $corner ($conditions), from [llength $libraries] Liberty files (RVT, LVT, SLVT and the macro)"
}

# Read the constraints with the clock tree built, and check the clock
proc sta_read_constraints {sdc} {
    puts "$::sta_tag: constraints $sdc"
    set ::clock_tree_built 1
    read_sdc $sdc
    set clock [get_clocks -quiet clk]
    if {[llength $clock] != 1 || ![get_property $clock is_propagated]} {
        give_up "clk is missing or not propagated"
    }
    puts [format "$::sta_tag: clock period %.1f ps, propagated" [get_property $clock period]]
}

# Read the SPEF given, or extract the routed wires into out/stem.spef and read that
# Extraction takes wire resistance and capacitance from the rules, so the layer settings of
# flow/layer_rc.tcl, which serve estimates, are not needed here.
proc sta_read_parasitics {spef out stem} {
    if {$spef ne ""} {
        if {![file exists $spef]} {
            give_up "$spef is missing"
        }
        puts "$::sta_tag: parasitics from $spef"
    } else {
        puts "$::sta_tag: extracting parasitics"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        set spef $out/$stem.spef
        file delete $spef
        write_spef $spef
        if {![file exists $spef]} {
            give_up "extraction wrote no SPEF, as it does on a database without routed wires"
        }
    }
    read_spef $spef
}

# Return the drivers without parasitics, as a dict of pin names, from OpenSTA's annotation
# report, and print how many of them drive a load. Any line that is not understood stops
# the caller.
proc sta_unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unannotated [dict create]
    set expected 0
    foreach line [split $report \n] {
        if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
            incr expected $count
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            dict set unannotated [string map {\\ {}} $name] 1
        } elseif {[regexp {^\s{2,}\S+$} $line] || $line eq ""} {
            continue
        } else {
            give_up "unparsed line in the annotation report: $line"
        }
    }
    if {$expected != [dict size $unannotated]} {
        give_up "the annotation report lists [dict size $unannotated] drivers, not the $expected that it counts"
    }
    set loaded 0
    dict for {name _} $unannotated {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            incr loaded
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr loaded
        }
    }
    puts "$::sta_tag: [dict size $unannotated] drivers without parasitics, $loaded of them with loads"
    return $unannotated
}
