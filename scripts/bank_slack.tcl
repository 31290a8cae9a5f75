# Select-to-port slack of the payload banks

# Stop with the verdict on anything missing
proc give_up {why} {
    puts "bank_slack: $why"
    puts "BANK SLACK FAIL"
    exit 1
}

source [file join [file dirname [info script]] sta_routed.tcl]
set sta_tag bank_slack

# Read the design, the slow corner alone, the constraints and the routed parasitics
# The routed database of run ms has 392 drivers without parasitics, none with a load: the
# tree builder's dummy loads (clkload*), whose outputs have no net, and the shelf tag banks'
# unused data outputs 37 to 45.
set odb [setting BANK_ODB build/flow/results/asap7/outcrop_sch/base/6_final.odb]
set sdc [setting BANK_SDC constraints/func.sdc]
set out [setting BANK_OUT build/bank_slack]
sta_read_design $odb $sdc
file mkdir $out
set csv $out/bank_slack.csv
file delete $csv $csv.part
sta_read_corner slow
sta_read_constraints $sdc
sta_read_parasitics [setting BANK_SPEF ""] $out outcrop_sch
set unannotated [sta_unannotated_drivers]

# Find the banks and the registers on each side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [dict create]
set sources [dict create]
set targets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_payload\.g_port\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]\.u_ram\.u_macro$} $name -> port bank]} {
        dict set banks $port $bank $inst
    } elseif {[regexp {^u_select\.(?:g_port\\?\[(\d)\\?\]\.tags_q|is2_valid\\?\[(\d)\\?\])} $name -> tag_port valid_port]} {
        dict lappend sources "$tag_port$valid_port" [get_cells $name]
    } elseif {[regexp {^u_payload\.g_port\\?\[(\d)\\?\]\.uop_q\\?\[(\d+)\\?\]} $name -> port bit] && $bit < 46} {
        dict lappend targets $port [get_cells $name]
    }
}

# Check that each port has its four banks and both sets of registers
set counts {}
foreach port {0 1 2 3} {
    if {![dict exists $banks $port] || [dict size [dict get $banks $port]] != 4
        || ![dict exists $sources $port] || ![dict exists $targets $port]} {
        give_up "port $port: its banks or registers are not all in the database"
    }
    lappend counts "port $port [llength [dict get $sources $port]] and [llength [dict get $targets $port]]"
}
puts "bank_slack: IS2 and issue-port registers, [join $counts {, }]"

# Find the placed centre of a pin in um, and stop on a pin without a placed shape
proc pin_place {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        give_up "[get_full_name $pin] is not an instance pin of the database"
    }
    set inst [$iterm getInst]
    if {[lsearch -exact {PLACED LOCKED FIRM COVER} [$inst getPlacementStatus]] < 0} {
        give_up "[$inst getName] is not placed"
    }
    set box [$iterm getBBox]
    if {[$box xMax] <= [$box xMin] || [$box yMax] <= [$box yMin]} {
        give_up "[get_full_name $pin] has no placed shape"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the worst setup path of the paths given, empty where there is none, and note each
# driver without parasitics on the path or its capture clock. The distance is measured
# from the bank's pin on the path (one of bank_pins, on the macro or its read clock gate)
# to the launching register's output or the capturing register's input.
set bare {}
proc worst_path {bank_pins args} {
    set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return ""
    }
    set end [lindex $ends 0]
    set pins [[$end path] pins]
    set clock_pins {}
    if {[$end target_clk_path] ne "NULL"} {
        set clock_pins [[$end target_clk_path] pins]
    }
    foreach pin [concat $pins $clock_pins] {
        if {[dict exists $::unannotated [get_full_name $pin]]} {
            lappend ::bare [get_full_name $pin]
        }
    }
    incr ::measured

    # Take the bank's pin and the register's pin on the path
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set names {}
    foreach pin $bank_pins {
        dict set names [get_full_name $pin] 1
    }
    set bank_pin ""
    foreach pin $pins {
        if {[dict exists $names [get_full_name $pin]]} {
            set bank_pin $pin
        }
    }
    if {$bank_pin eq ""} {
        give_up "the worst path from [get_full_name $start] to [get_full_name $finish] passes none of the bank's pins"
    }
    if {[get_full_name $bank_pin] eq [get_full_name $finish]} {
        set register_pin ""
        set start_cell [[sta::sta_to_db_pin $start] getInst]
        foreach pin $pins {
            if {[[sta::sta_to_db_pin $pin] getInst] eq $start_cell && [get_property $pin direction] eq "output"} {
                set register_pin $pin
                break
            }
        }
        if {$register_pin eq ""} {
            give_up "the worst path from [get_full_name $start] has no output pin of its launching register"
        }
    } else {
        set register_pin $finish
    }
    lassign [pin_place $bank_pin] bank_x bank_y
    lassign [pin_place $register_pin] register_x register_y
    set distance [expr {abs($bank_x - $register_x) + abs($bank_y - $register_y)}]

    return [dict create slack [get_property $end slack] start [get_full_name $start] end [get_full_name $finish] \
        bank_pin [get_full_name $bank_pin] register_pin [get_full_name $register_pin] distance $distance]
}

# Time each bank
set measured 0
set rows {}
puts ""
puts "bank_slack: worst setup slack in ps, and the lower-left corner of each macro in um"
puts [format "%-4s %-4s %8s %8s %12s %12s" port bank "x um" "y um" "address ps" "data ps"]
set failures 0
set missing 0
foreach port {0 1 2 3} {
    foreach bank {0 1 2 3} {
        set inst [dict get $banks $port $bank]
        set name [$inst getName]
        set x [expr {double([[$inst getBBox] xMin]) / $dbu}]
        set y [expr {double([[$inst getBBox] yMin]) / $dbu}]

        # IS2 registers into the read address and enable, and the read clock gate
        set gate [regsub {u_macro$} $name u_read_gate.u_cell]
        set read_pins [concat [get_pins -quiet $name/raddr_in*] [get_pins -quiet $name/ren_in] [get_pins -quiet $gate/ENA]]
        if {[llength $read_pins] != 7} {
            give_up "port $port, bank $bank: [llength $read_pins] of the 7 read address, enable and gate pins found"
        }
        set address [worst_path $read_pins -from [dict get $sources $port] -to $read_pins]

        # Read data out to the issue-port register
        set data_pins [get_pins -quiet $name/rdata_out*]
        if {[llength $data_pins] != 46} {
            give_up "port $port, bank $bank: [llength $data_pins] of the 46 read data pins found"
        }
        set data [worst_path $data_pins -through $data_pins -to [dict get $targets $port]]

        # Judge both figures
        set figures {}
        foreach path [list $address $data] {
            if {$path eq ""} {
                lappend figures none
                incr failures
                incr missing
            } else {
                lappend figures [format %.1f [dict get $path slack]]
                if {[dict get $path slack] < 0} {
                    incr failures
                }
            }
        }
        puts [format "%-4s %-4s %8.2f %8.2f %12s %12s" $port $bank $x $y {*}$figures]
        lappend rows [dict create port $port bank $bank x $x y $y address $address data $data]
    }
}

# List the ends of each worst path and the distance from the bank's pin to the register
puts ""
puts "bank_slack: worst paths, with the Manhattan distance in um between the bank's pin and the register at the far end"
foreach row $rows {
    foreach kind {address data} {
        set path [dict get $row $kind]
        if {$path eq ""} {
            puts [format "%s %s %-7s no path" [dict get $row port] [dict get $row bank] $kind]
        } else {
            puts [format "%s %s %-7s %7.1f ps %6.1f um  %s -> %s" [dict get $row port] [dict get $row bank] $kind \
                [dict get $path slack] [dict get $path distance] [dict get $path start] [dict get $path end]]
        }
    }
}

# Find the bank with the least slack over both paths
if {$missing > 0} {
    puts "bank_slack: no path for $missing of the 32 figures, so the bank with the least slack is not known"
} else {
    set least ""
    foreach row $rows {
        foreach kind {address data} {
            set slack [dict get $row $kind slack]
            if {$least eq "" || $slack < $least_slack} {
                set least $row
                set least_kind $kind
                set least_slack $slack
            }
        }
    }
    puts ""
    puts [format "bank_slack: least slack %.1f ps, port %s bank %s, %s path" $least_slack [dict get $least port] [dict get $least bank] $least_kind]
    puts [format "bank_slack:   from the IS2 register %s to the bank pin %s, %.1f um" \
        [dict get $least address register_pin] [dict get $least address bank_pin] [dict get $least address distance]]
    puts [format "bank_slack:   from the bank pin %s to the issue-port register %s, %.1f um" \
        [dict get $least data bank_pin] [dict get $least data register_pin] [dict get $least data distance]]
}

# Check that every net on the measured paths has parasitics
set bare [lsort -unique $bare]
if {[llength $bare] > 0} {
    foreach name [lrange $bare 0 19] {
        puts "bank_slack: no parasitics at $name"
    }
    puts "bank_slack: [llength $bare] drivers on the measured paths have no parasitics"
} else {
    puts "bank_slack: every net on the $measured measured paths and their capture clocks has parasitics"
}

# Write the table when every path was measured on annotated nets
if {$missing == 0 && [llength $bare] == 0} {
    set file [open $csv.part w]
    puts $file [join {port bank macro_x_um macro_y_um address_ps address_start address_end address_um data_ps data_start data_end data_um} ,]
    foreach row $rows {
        set fields [list [dict get $row port] [dict get $row bank] [format %.3f [dict get $row x]] [format %.3f [dict get $row y]]]
        foreach kind {address data} {
            set path [dict get $row $kind]
            foreach pin [list [dict get $path start] [dict get $path end]] {
                if {[regexp {[,"]} $pin]} {
                    close $file
                    file delete $csv.part
                    give_up "pin name $pin holds a comma or a quote"
                }
            }
            lappend fields [format %.1f [dict get $path slack]] [dict get $path start] [dict get $path end] [format %.1f [dict get $path distance]]
        }
        puts $file [join $fields ,]
    }
    close $file
    file rename -force $csv.part $csv
    puts "bank_slack: table in $csv"
}

# Give the verdict
if {$failures > 0} {
    puts "bank_slack: $failures figures are negative or have no path"
}
if {$failures == 0 && [llength $bare] == 0} {
    puts "BANK SLACK PASS"
} else {
    puts "BANK SLACK FAIL"
    exit 1
}
