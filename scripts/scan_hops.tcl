# Scan chain hops

# Hop budget at SS
# A hop is the wire from a flop's QN, or from scan_in, to the next scan input. The weakest
# driver on a chain is SDFHx1_ASAP7_75t_L. In the kit's SEQ LVT SS Liberty (0.63 V, 100 C)
# its QN rise transition, the slower edge, is 272.1 ps at 23.04 fF and 534.5 ps at 46.08 fF
# (80 ps clock slew, other clock slews within 1 ps), about 11.4 ps per fF. The platform's
# setRC.tcl gives M2 0.1845 fF and 46.2 ohm per um and M3 0.1540 fF and 36.3 ohm per um.
# On M2 a hop of L um loads QN with 0.1845 L + 0.567 fF (SI pin). The far end sees the
# driver's transition and ln 9 times the wire's own Elmore delay,
# 0.0462 L (0.0923 L + 0.567) ps, added in quadrature.
#   L = 125 um: 23.6 fF, 279 ps at QN, 70 ps Elmore, 318 ps at SI
#   L = 126 um: 23.8 fF, 281 ps at QN, 71 ps Elmore, 321 ps at SI
# On M3 the same limit falls at 153 um, so M2 sets the budget. Without the wire
# resistance the limit would be 145 um on M2.
# The budget rests on wire estimates like those of placement repair, so it is an upper bound.
# Functional loads share the QN net, and routes run longer than the Manhattan hop: in
# run ms, 50 of the 54 unbuffered hops of 75 to 125 um broke the limit after routing,
# with routes a median 1.8 times the hop. SCAN_HOP_BUDGET_UM sets another budget.
set hop_budget 125.0

# Stop with the verdict on anything missing
proc give_up {why} {
    puts "scan_hops: $why"
    puts "SCAN HOPS FAIL"
    exit 1
}

# Take a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the database
set odb [setting SCAN_ODB build/flow/results/asap7/outcrop_sch/base/6_final.odb]
set out [setting SCAN_HOPS_OUT build/scan_hops]
set budget [setting SCAN_HOP_BUDGET_UM $hop_budget]
if {![string is double -strict $budget] || $budget <= 0} {
    give_up "SCAN_HOP_BUDGET_UM is $budget, not a length in um"
}
if {![file exists $odb]} {
    give_up "$odb is missing"
}
puts "scan_hops: database $odb"
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]
puts [format "scan_hops: hop budget %.1f um" $budget]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$inst getMaster] getName]]
}

# Give the placed position of a pin, or fail on an unplaced one
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        give_up "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no placed position"
    }
    return [list $x $y]
}

proc port_xy {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        give_up "port [$bterm getName] has no pin shape"
    }
    set box [[lindex $pins 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Find the scan inputs and scan outputs that a net reaches through repeaters
# Each stop carries the path length from the driving pin and the nets on the path.
proc next_stops {net from length nets} {
    if {[lsearch -exact $nets $net] >= 0} {
        return {}
    }
    lappend nets $net
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            set where [port_xy $bterm]
            lappend stops [list port [$bterm getName] [expr {$length + [distance $from $where]}] $nets]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match "SDFH*" [[$inst getMaster] getName]]} {
            lappend stops [list flop $inst [expr {$length + [distance $from [pin_xy $iterm]]}] $nets]
        } elseif {[is_repeater $inst]} {
            set reach [expr {$length + [distance $from [pin_xy $iterm]]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stops {*}[next_stops [$output getNet] [pin_xy $output] $reach $nets]
                }
            }
        }
    }
    return $stops
}

# Name the driver of a flop's clock pin, and the first cell above it that is not a buffer
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
        give_up "[$flop getName] has no clock net"
    }
    set driver [clock_driver $net]
    if {$driver eq ""} {
        return [list [$net getName] [$net getName]]
    }
    set gate $driver
    set steps 0
    while {[is_repeater $gate] && $steps < 100} {
        set above "NULL"
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                set above [$iterm getNet]
            }
        }
        if {$above eq "NULL"} {
            give_up "clock buffer [$gate getName] has no input net"
        }
        set next [clock_driver $above]
        if {$next eq ""} {
            return [list [$driver getName] [$above getName]]
        }
        set gate $next
        incr steps
    }
    return [list [$driver getName] [$gate getName]]
}

# Sum the centre-line length of a routed wire's segments
# dbWire getLength returns a pointer in Tcl, so the segments are walked here.
proc wire_length {wire} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set total 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set segment [$shape cget -shape]
            if {![$segment isVia]} {
                incr total [$segment getLength]
            }
        }
    }
    return $total
}

# Give a net's routed length in um, once a net, or -1 without a wire
set wire_lengths [dict create]
proc net_wire {net} {
    set name [$net getName]
    if {![dict exists $::wire_lengths $name]} {
        set routing [$net getWire]
        dict set ::wire_lengths $name [expr {$routing eq "NULL" ? -1 : [microns [wire_length $routing]]}]
    }
    return [dict get $::wire_lengths $name]
}

# Find whether the database holds routed wires
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "scan_hops: [expr {$routed ? {routed wires present} : {no routed wires, wire length not measured}}]"

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "scan_hops: $scan_flops scan flops"

# Follow each chain from scan_in through the scan inputs to scan_out
file mkdir $out
set listing [open $out/hops.txt w]
puts $listing "# chain index driver flop hop_um si_x_um si_y_um branch gate repeaters path_wire_um"
set failures 0
set chain_of [dict create]
set lengths {}
set over_budget {}
set totals [dict create hops 0 length 0.0 over20 0 over50 0 changes 0 gate_changes 0 wire 0.0 routed_over 0]
for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        give_up "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$scan_in getNet]
    set from [port_xy $scan_in]
    set driver "scan_in\[$chain\]"
    set flops 0
    set sum 0
    set longest -1
    set longest_ends ""
    set over20 0
    set over50 0
    set changes 0
    set gate_changes 0
    set last_branch ""
    set last_gate ""
    set wire_nets {}
    set routed_over 0
    set end ""
    set to_out 0
    while {1} {
        set stops [next_stops $net $from 0 {}]
        if {[llength $stops] != 1} {
            set end "broken after $driver, which reaches [llength $stops] scan inputs or outputs"
            break
        }
        lassign [lindex $stops 0] kind object hop nets
        lappend wire_nets {*}$nets
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set end "broken, reaches $object"
            } elseif {$flops == 0} {
                set end "broken, scan_in reaches scan_out through no flop"
            } else {
                set end $object
                set to_out $hop
            }
            break
        }
        set name [$object getName]
        if {[dict exists $chain_of $name]} {
            set end "broken, reaches $name a second time (first on chain [dict get $chain_of $name])"
            break
        }
        dict set chain_of $name $chain
        incr flops

        # Measure the hop into this flop
        set sum [expr {$sum + $hop}]
        set um [microns $hop]
        if {$um > 20} {
            incr over20
        }
        if {$um > 50} {
            incr over50
        }
        if {$hop > $longest} {
            set longest $hop
            set longest_ends "$driver -> $name"
        }
        if {$um > $budget} {
            lappend over_budget [format "chain %d hop %d: %.1f um, %s -> %s" $chain $flops $um $driver $name]
        }

        # Count clock branch changes along the chain
        lassign [clock_branch $object] branch gate
        if {$last_branch ne "" && $branch ne $last_branch} {
            incr changes
        }
        if {$last_gate ne "" && $gate ne $last_gate} {
            incr gate_changes
        }
        set last_branch $branch
        set last_gate $gate
        lassign [pin_xy [$object findITerm SI]] x y
        set path_wire "-"
        if {$routed} {
            set path_wire 0.0
            foreach path_net $nets {
                set path_wire [expr {$path_wire + max(0.0, [net_wire $path_net])}]
            }
            if {$path_wire > $budget} {
                incr routed_over
            }
            set path_wire [format "%.3f" $path_wire]
        }
        puts $listing [format "%d %d %s %s %.3f %.3f %.3f %s %s %d %s" $chain $flops $driver $name $um \
            [microns $x] [microns $y] $branch $gate [expr {[llength $nets] - 1}] $path_wire]

        # Step to the flop's output
        set output [$object findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set end "broken, $name has no QN net"
            break
        }
        set from [pin_xy $output]
        set driver $name
    }

    # Sum the routed wire of the nets on the chain's path
    set wire "not routed"
    if {$routed} {
        set wire_sum 0.0
        set unrouted 0
        foreach wire_net [lsort -unique $wire_nets] {
            set length [net_wire $wire_net]
            if {$length < 0} {
                incr unrouted
            } else {
                set wire_sum [expr {$wire_sum + $length}]
            }
        }
        set wire [format "%.0f um routed, routed paths over the budget %d" $wire_sum $routed_over]
        if {$unrouted} {
            append wire ", $unrouted nets without wire"
            puts "scan_hops: chain $chain has $unrouted scan nets without a routed wire"
            incr failures
        }
        dict set totals wire [expr {[dict get $totals wire] + $wire_sum}]
        dict incr totals routed_over $routed_over
    }

    set intact [expr {$end eq "scan_out\[$chain\]"}]
    if {!$intact} {
        incr failures
    }
    lappend lengths $flops
    dict incr totals hops $flops
    dict set totals length [expr {[dict get $totals length] + [microns $sum]}]
    dict incr totals over20 $over20
    dict incr totals over50 $over50
    dict incr totals changes $changes
    dict incr totals gate_changes $gate_changes
    set longest_text [expr {$longest < 0 ? "none" : [format "%.1f um (%s)" [microns $longest] $longest_ends]}]
    set out_text [expr {$intact ? [format "%.0f um to scan_out" [microns $to_out]] : "scan_out not reached"}]
    puts [format "scan_hops: chain %d %s: %d flops, hops %.0f um (%s), longest %s, %d over 20 um, %d over 50 um, %d branch changes (%d gate changes), SI wire %s" \
        $chain [expr {$intact ? "intact" : "BROKEN"}] $flops [microns $sum] $out_text $longest_text \
        $over20 $over50 $changes $gate_changes $wire]
    if {!$intact} {
        puts "scan_hops: chain $chain $end"
    }
}
close $listing
puts "scan_hops: every hop written to $out/hops.txt"

# Sum up the chains
set shortest [tcl::mathfunc::min {*}$lengths]
set longest_chain [tcl::mathfunc::max {*}$lengths]
puts [format "scan_hops: all chains: %d flops, hops %.0f um, mean %.2f um, %d over 20 um, %d over 50 um, %d branch changes (%d gate changes)%s" \
    [dict get $totals hops] [dict get $totals length] \
    [expr {[dict get $totals hops] ? [dict get $totals length] / [dict get $totals hops] : 0}] \
    [dict get $totals over20] [dict get $totals over50] [dict get $totals changes] [dict get $totals gate_changes] \
    [expr {$routed ? [format ", SI wire %.0f um, routed paths over the budget %d" [dict get $totals wire] [dict get $totals routed_over]] : ", not routed"}]]

# Report the balance and coverage, which check_floorplan.tcl judges
puts [format "scan_hops: chain lengths %d to %d flops, %s (judged by check_floorplan.tcl)" $shortest $longest_chain \
    [expr {$shortest > 0 && $longest_chain <= 1.1 * $shortest ? "within 10%" : "not within 10%"}]]
puts "scan_hops: [dict size $chain_of] of $scan_flops scan flops on the chains (judged by check_floorplan.tcl)"

# Judge the hops against the budget
# Routed paths are only reported, because their nets also carry the flops' functional loads.
puts [format "scan_hops: %d hops over the %.1f um budget" [llength $over_budget] $budget]
foreach line [lrange $over_budget 0 19] {
    puts "scan_hops:   $line"
}
if {[llength $over_budget] > 20} {
    puts "scan_hops:   and [expr {[llength $over_budget] - 20}] more, every hop in $out/hops.txt"
}
if {[llength $over_budget]} {
    incr failures
}

if {$failures} {
    puts "SCAN HOPS FAIL"
    exit 1
}
puts "SCAN HOPS PASS"
