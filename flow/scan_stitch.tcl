# Scan chain stitching

# Name the clock branch of a flop: the clock gate or cell that drives its clock pin
proc clock_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 921 "Scan flop [$flop getName] has no clock."
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

# Cut the scan flops into horizontal bands of equal flop count, one a chain, and pair
# each band with its chain's ports. Returns a list of {chain band}, south first.
proc scan_bands {block chains} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match "SDFH*" [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [clock_branch $inst]]
    }
    set total [llength $flops]
    if {$total < $chains} {
        utl::error FLW 920 "Only $total scan flops for $chains chains."
    }
    set flops [lsort -integer -index 2 $flops]
    # flow/scan_pins.tcl put each chain's ports at the heights of the same bands before
    # global placement, so chain i takes band i, counted from the south.
    set ports {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        lappend ports [list $chain [$box yMin]]
    }
    set ports [lsort -integer -index 1 $ports]
    set result {}
    for {set index 0} {$index < $chains} {incr index} {
        set first [expr {$index * $total / $chains}]
        set last [expr {($index + 1) * $total / $chains - 1}]
        lappend result [list [lindex $ports $index 0] [lrange $flops $first $last]]
    }
    return $result
}

# Disconnect a net's drivers and remove the ties and buffers that then drive nothing
proc remove_dead_drivers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set inst [$iterm getInst]
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend inputs [$pin getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach input $inputs {
                remove_dead_drivers $input
            }
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Add a cell on a port net and place it on a flop of the chain
proc add_port_cell {master name input output flop} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation {*}[$flop getLocation]
    $inst setPlacementStatus PLACED
}

# Scan ordering settings
# A clock branch's flops in a band are cut into pieces of at most 40 um along x, and a
# new piece starts at a gap of 20 um. Each change of branch along a chain costs as much
# as 40 um of hop, because flops of different gated branches can be clocked up to 75 ps
# apart at the fast corner, so each change is a scan path that may need hold buffers.
# Each um of a hop beyond 40 um costs 3 um more, which keeps hops well inside the SS
# slew budget of scripts/scan_hops.tcl.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::scan_piece_span [expr {40 * $dbu}]
set ::scan_piece_gap [expr {20 * $dbu}]
set ::scan_piece_window [expr {20 * $dbu}]
set ::scan_change_cost [expr {40 * $dbu}]
set ::scan_long_hop [expr {40 * $dbu}]
set ::scan_reach 100

# Give the cost of a hop between two entries {inst x y branch}
proc hop_cost {from to} {
    set length [expr {abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
    if {$length > $::scan_long_hop} {
        set length [expr {$length + 3 * ($length - $::scan_long_hop)}]
    }
    if {[lindex $from 3] ne [lindex $to 3]} {
        set length [expr {$length + $::scan_change_cost}]
    }
    return $length
}

# Cut each clock branch's flops into pieces along x
proc band_pieces {band} {
    set groups [dict create]
    foreach entry $band {
        dict lappend groups [lindex $entry 3] $entry
    }
    set pieces {}
    dict for {branch members} $groups {
        set piece {}
        foreach entry [lsort -integer -index 1 $members] {
            if {[llength $piece] > 0 && \
                    ([lindex $entry 1] - [lindex $piece 0 1] > $::scan_piece_span || \
                     [lindex $entry 1] - [lindex $piece end 1] > $::scan_piece_gap)} {
                lappend pieces $piece
                set piece {}
            }
            lappend piece $entry
        }
        lappend pieces $piece
    }
    return $pieces
}

# Order entries by nearest neighbour from a point
proc nearest_order {entries x y} {
    set order {}
    while {[llength $entries] > 0} {
        set best 0
        set best_length -1
        set index 0
        foreach entry $entries {
            set length [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_length < 0 || $length < $best_length} {
                set best $index
                set best_length $length
            }
            incr index
        }
        set entry [lindex $entries $best]
        lappend order $entry
        set entries [lreplace $entries $best $best]
        set x [lindex $entry 1]
        set y [lindex $entry 2]
    }
    return $order
}

# Order a lane's pieces as it is swept from east to west (direction -1) or back (1)
# The next piece is the cheapest to reach of those that start within the window of the
# piece furthest behind, so that no piece is left for a long hop back.
proc order_lane {pieces direction from} {
    set order {}
    lassign $from - x y branch
    while {[llength $pieces] > 0} {
        set starts {}
        foreach piece $pieces {
            lappend starts [tcl::mathfunc::min {*}[lmap entry $piece {expr {$direction * [lindex $entry 1]}}]]
        }
        set behind [tcl::mathfunc::min {*}$starts]
        set best -1
        set best_cost 0
        set index 0
        foreach piece $pieces start $starts {
            if {$start <= $behind + $::scan_piece_window} {
                set reach [tcl::mathfunc::min {*}[lmap entry $piece \
                    {expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}}]]
                set cost [expr {$reach + ([lindex $piece 0 3] ne $branch ? $::scan_change_cost : 0)}]
                if {$best < 0 || $cost < $best_cost} {
                    set best $index
                    set best_cost $cost
                }
            }
            incr index
        }
        set piece [nearest_order [lindex $pieces $best] $x $y]
        set pieces [lreplace $pieces $best $best]
        lappend order {*}$piece
        lassign [lindex $piece end] - x y branch
    }
    return $order
}

# Reverse stretches of the path while that lowers its cost (2-opt, ends fixed)
proc reverse_stretches {path} {
    set count [llength $path]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path [expr {$i + 1}]]
            set cost_ab [hop_cost $a $b]
            set last [expr {min($count - 2, $i + $::scan_reach)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                set c [lindex $path $j]
                set d [lindex $path [expr {$j + 1}]]
                if {[hop_cost $a $c] + [hop_cost $b $d] < $cost_ab + [hop_cost $c $d]} {
                    set path [lreplace $path [expr {$i + 1}] $j {*}[lreverse [lrange $path [expr {$i + 1}] $j]]]
                    set b [lindex $path [expr {$i + 1}]]
                    set cost_ab [hop_cost $a $b]
                    set improved 1
                }
            }
        }
    }
    return $path
}

# Move runs of one to three entries to a cheaper place in the path (or-opt, ends fixed)
proc move_runs {path} {
    set count [llength $path]
    set moved 1
    while {$moved} {
        set moved 0
        for {set size 1} {$size <= 3} {incr size} {
            for {set i 1} {$i + $size < $count} {incr i} {
                set first [lindex $path $i]
                set last [lindex $path [expr {$i + $size - 1}]]
                set before [lindex $path [expr {$i - 1}]]
                set after [lindex $path [expr {$i + $size}]]
                set gain [expr {[hop_cost $before $first] + [hop_cost $last $after] - [hop_cost $before $after]}]
                set best -1
                set best_cost $gain
                set reverse 0
                set low [expr {max(0, $i - $::scan_reach)}]
                set high [expr {min($count - 2, $i + $size + $::scan_reach)}]
                for {set j $low} {$j <= $high} {incr j} {
                    if {$j >= $i - 1 && $j < $i + $size} {
                        continue
                    }
                    set u [lindex $path $j]
                    set v [lindex $path [expr {$j + 1}]]
                    set cost_uv [hop_cost $u $v]
                    set cost [expr {[hop_cost $u $first] + [hop_cost $last $v] - $cost_uv}]
                    if {$cost < $best_cost} {
                        set best $j
                        set best_cost $cost
                        set reverse 0
                    }
                    set cost [expr {[hop_cost $u $last] + [hop_cost $first $v] - $cost_uv}]
                    if {$cost < $best_cost} {
                        set best $j
                        set best_cost $cost
                        set reverse 1
                    }
                }
                if {$best >= 0} {
                    set run [lrange $path $i [expr {$i + $size - 1}]]
                    if {$reverse} {
                        set run [lreverse $run]
                    }
                    set path [lreplace $path $i [expr {$i + $size - 1}]]
                    set at [expr {$best < $i ? $best + 1 : $best + 1 - $size}]
                    set path [linsert $path $at {*}$run]
                    set moved 1
                }
            }
        }
    }
    return $path
}

# Order a band's flops from its scan_in to its scan_out
# The pieces whose flops lie mostly in the lower half of the band are swept east to west
# from scan_in, the others back to scan_out. The path is then shortened, ends fixed.
proc order_band {band scan_in scan_out} {
    set middle [lindex [lsort -integer -index 2 $band] [expr {[llength $band] / 2}] 2]
    set lower {}
    set upper {}
    foreach piece [band_pieces $band] {
        set sum_y 0
        foreach entry $piece {
            incr sum_y [lindex $entry 2]
        }
        if {$sum_y / [llength $piece] < $middle} {
            lappend lower $piece
        } else {
            lappend upper $piece
        }
    }
    set west [order_lane $lower -1 $scan_in]
    set east [order_lane $upper 1 [lindex $west end]]
    set path [list $scan_in {*}$west {*}$east $scan_out]
    set path [reverse_stretches $path]
    set path [move_runs $path]
    set path [reverse_stretches $path]
    return [lrange $path 1 end-1]
}

# Give the centre of a port's pin as a path end
proc port_entry {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] port]
}

# Stitch every chain. New cells and nets take names that begin with prefix: the
# ports' buffers <prefix>_in_buffer_<chain> and <prefix>_out_driver_<chain>, the nets
# <prefix>_<chain>_in, _out and _<position>.
proc stitch_scan_chains {{prefix scan_chain}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set chains $::env(SCAN_CHAINS)
    set buffer_master [$db findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
    set inverter_master [$db findMaster INVx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
    foreach entry [scan_bands $block $chains] {
        lassign $entry chain band
        set order [order_band $band [port_entry $block "scan_in\[$chain\]"] [port_entry $block "scan_out\[$chain\]"]]

        # Buffer scan_in onto the first scan input
        set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous [odb::dbNet_create $block "${prefix}_${chain}_in"]
        set first [lindex $order 0 0]
        add_port_cell $buffer_master "${prefix}_in_buffer_$chain" $scan_in $previous $first

        # Stitch each scan input to the output of the flop before it
        set length 0
        set wire 0
        set longest 0
        set changes 0
        set branches [dict create]
        lassign [lindex $order 0] - last_x last_y last_branch
        foreach hop_entry $order {
            lassign $hop_entry flop x y branch
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "${prefix}_${chain}_$length"]
                [$flop findITerm QN] connect $previous
            }
            set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
            set wire [expr {$wire + $hop}]
            set longest [expr {max($longest, $hop)}]
            if {$branch ne $last_branch} {
                incr changes
            }
            dict incr branches $branch
            set last_x $x
            set last_y $y
            set last_branch $branch
            incr length
        }

        # Drive scan_out from the last flop, through an inverter when the chain inverts
        # SDFH has only QN, so each flop inverts its scan input. An odd chain gets an
        # inverter, so scan_out gives scan_in back after as many cycles as the chain has flops.
        set port_term [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$port_term getNet]
        $port_term disconnect
        if {$old_net ne "NULL"} {
            remove_dead_drivers $old_net
        }
        set scan_out [odb::dbNet_create $block "${prefix}_${chain}_out"]
        $port_term connect $scan_out
        set last [lindex $order end 0]
        if {$length % 2} {
            add_port_cell $inverter_master "${prefix}_out_driver_$chain" $previous $scan_out $last
        } else {
            add_port_cell $buffer_master "${prefix}_out_driver_$chain" $previous $scan_out $last
        }
        puts [format "Scan chain %d: %d flops of %d clock branches, %d branch changes, %.0f um between flops, longest %.1f um" \
            $chain $length [dict size $branches] $changes [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]]
    }
}

# Take the chains apart: disconnect every scan input and the scan_out ports, and remove
# the ports' cells and the buffers, inverters and delay cells that then drive nothing
proc unstitch_scan_chains {} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match "SDFH*" [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm SI]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $iterm disconnect
            lappend nets $net
        }
    }
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        set port_term [$block findBTerm "scan_out\[$chain\]"]
        set net [$port_term getNet]
        if {$net ne "NULL"} {
            $port_term disconnect
            lappend nets $net
        }
    }
    set removed 0
    foreach net [lsort -unique $nets] {
        incr removed [remove_dead_repeaters $net]
    }
    return $removed
}

# Remove the buffer, inverter or delay cell that drives a net with no load, and so on
# back along its input; the net goes too once nothing is on it. Returns the cells removed.
proc remove_dead_repeaters {net} {
    set removed 0
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return 0
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$input ne "NULL"} {
            incr removed [remove_dead_repeaters $input]
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
    return $removed
}

# Stitch the chains again by the branches that the flops have now, with new names.
# After the tree a flop's branch is its leaf buffer rather than its clock gate, so the new
# order keeps each leaf cluster's flops together and leaves fewer hops for hold repair.
proc restitch_scan_chains {prefix} {
    set removed [unstitch_scan_chains]
    utl::info FLW 944 "Took the scan chains apart, removing $removed cells that drove only scan inputs."
    stitch_scan_chains $prefix
}
