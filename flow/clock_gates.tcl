# Clock gate placement (doc/plan.rst, Clocking)
#
# Two procedures, found by query on the netlist:
# - place_macro_gates, before global placement: each macro's read and write gates go
#   beside the macro's clock pins, at the drive that the pin's load needs, and are locked.
# - centre_register_gates, after global placement: each other gate goes to the centre
#   of the sinks that it clocks; the detailed placement stage legalizes it.

# Drive of the macro gates. The macro's clock pin is 25 fF (fakeregfile_32x46 Liberty);
# an ICGx1 gave 623 ps of slew into 48 fF of pin and wire in run ms, where the clock-pin
# limit is 60 ps. ICGx4 has four times the drive at a cell 0.16 um wider.
set ::macro_gate_master ICGx4_ASAP7_75t_L

# Leaf instance and pin of an ITerm, or "" for a block terminal
proc clock_gate_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Rows of the block as {ylow yhigh xlow xhigh orient}, sorted by y
proc clock_gate_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
    }
    return [lsort -integer -index 0 $rows]
}

# True if a box overlaps a fixed instance (macro, keep-out, tap or locked gate) other than skip.
# Cells that the placer still moves do not count.
proc clock_gate_overlaps {block x0 y0 x1 y1 skip} {
    foreach inst [$block getInsts] {
        if {$inst eq $skip} {
            continue
        }
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
        # A macro's keep-out counts as the macro
        if {[[$inst getMaster] isBlock]} {
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                if {[$box xMin] - [$halo xMin] < $x1 && [$box xMax] + [$halo xMax] > $x0 &&
                    [$box yMin] - [$halo yMin] < $y1 && [$box yMax] + [$halo yMax] > $y0} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Place one gate in the row at index row_index, starting at x_start and stepping by
# sites away from the macro (step -1: west, +1: east) until the spot and two sites on
# each side are free: the detailed placement pads every cell, taps too, by one site
proc clock_gate_put {block gate rows row_index x_start step site_width} {
    lassign [lindex $rows $row_index] y0 y1 row_x0 row_x1 orient
    set width [[$gate getMaster] getWidth]
    set x [expr {$row_x0 + (($x_start - $row_x0) / $site_width) * $site_width}]
    if {$step < 0} {
        set x [expr {$x - $width}]
        set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
    } elseif {$x < $x_start} {
        incr x $site_width
    }
    for {set tries 0} {$tries < 200} {incr tries} {
        if {$x >= $row_x0 && $x + $width <= $row_x1 &&
            ![clock_gate_overlaps $block [expr {$x - 2 * $site_width}] $y0 [expr {$x + $width + 2 * $site_width}] $y1 $gate]} {
            $gate setOrient $orient
            $gate setLocation $x $y0
            $gate setPlacementStatus LOCKED
            return [list $x $y0]
        }
        incr x [expr {$step * $site_width}]
    }
    utl::error FLW 930 "No free site for clock gate [$gate getName]."
}

proc place_macro_gates {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set rows [clock_gate_rows $block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
    set new_master [$db findMaster $::macro_gate_master]
    if {$new_master eq "NULL"} {
        utl::error FLW 931 "Clock gate cell $::macro_gate_master not found."
    }
    set placed 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        # the write gate sits in the row of the pins, the read gate one row higher
        set offset(wclk) 0
        set offset(rclk) 1
        foreach pin {wclk rclk} {
            set iterm [$macro findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                utl::error FLW 932 "[$macro getName]/$pin has no net."
            }
            set driver [clock_gate_driver $net]
            if {$driver eq "" || ![string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
                utl::error FLW 933 "[$macro getName]/$pin is not driven by a clock gate."
            }
            set gate [$driver getInst]
            if {[llength [$net getITerms]] != 2} {
                utl::error FLW 934 "Gate [$gate getName] clocks more than its macro."
            }
            $gate swapMaster $new_master
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} {
                utl::error FLW 935 "[$macro getName]/$pin has no shape."
            }
            # the pin's side of the macro, and the first site outside its keep-out
            set halo [$macro getHalo]
            if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
                set x_start [expr {[$box xMin] - [$halo xMin]}]
                set step -1
            } else {
                set x_start [expr {[$box xMax] + [$halo xMax]}]
                set step 1
            }
            # the row segment beside the pin, shifted by the gate's offset, inside the macro's height
            set target_y [expr {$pin_y + $offset($pin) * $row_height}]
            if {$target_y >= [$box yMax]} {
                set target_y [expr {$pin_y - $offset($pin) * $row_height}]
            }
            set target_x [expr {$x_start + $step * $site_width}]
            set row_index -1
            set index 0
            foreach row $rows {
                lassign $row y0 y1 x0 x1
                if {$y0 <= $target_y && $target_y < $y1 && $x0 <= $target_x && $target_x < $x1} {
                    set row_index $index
                    break
                }
                incr index
            }
            if {$row_index < 0} {
                utl::error FLW 939 "No row beside [$macro getName]/$pin."
            }
            lassign [clock_gate_put $block $gate $rows $row_index $x_start $step $site_width] x y
            puts [format "Clock gate %s (%s) at %.3f %.3f, %.2f um from %s/%s" \
                [$gate getName] $::macro_gate_master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] [$macro getName] $pin]
            incr placed
        }
    }
    if {$placed != 40} {
        utl::error FLW 936 "Placed $placed macro clock gates, where 20 macros have 40."
    }
    utl::info FLW 937 "Placed and locked $placed macro clock gates beside their macros."
}

# Split a list of sinks {iterm x y} into pieces of at most max_extent in x and in y.
# Each cut goes across the longer side, where the sum of squared distances to the two
# pieces' means is least. Pieces under min_size sinks are not cut again.
proc clock_gate_partition {sinks max_extent min_size} {
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $sinks]
    if {($dx <= $max_extent && $dy <= $max_extent) || $count < 2 * $min_size} {
        return [list $sinks]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    # prefix sums of the coordinate and of its square
    set sum 0.0
    set square 0.0
    set prefix_sum {0.0}
    set prefix_square {0.0}
    foreach s $sorted {
        set v [lindex $s $axis]
        set sum [expr {$sum + $v}]
        set square [expr {$square + $v * $v}]
        lappend prefix_sum $sum
        lappend prefix_square $square
    }
    set best_cost ""
    set best_cut $min_size
    for {set cut $min_size} {$cut <= $count - $min_size} {incr cut} {
        set s1 [lindex $prefix_sum $cut]
        set q1 [lindex $prefix_square $cut]
        set s2 [expr {$sum - $s1}]
        set q2 [expr {$square - $q1}]
        set cost [expr {$q1 - $s1 * $s1 / $cut + $q2 - $s2 * $s2 / ($count - $cut)}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best_cut $cut
        }
    }
    return [concat \
        [clock_gate_partition [lrange $sorted 0 [expr {$best_cut - 1}]] $max_extent $min_size] \
        [clock_gate_partition [lrange $sorted $best_cut end] $max_extent $min_size]]
}

# Split a clock gate whose sinks spread wider than max_extent um: each further piece of
# its sinks gets a copy of the gate on the same clock, enable and test enable, named
# <gate>_p<N>.u_cell, driving a net of its own. The copies compute the same gated clock,
# so the netlist stays equivalent. Returns the gate and its copies.
proc split_register_gate {gate max_extent min_size} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $gate} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {[llength $sinks] == 0} {
        return [list $gate]
    }
    set pieces [clock_gate_partition $sinks [expr {$max_extent * $dbu}] $min_size]
    set gates [list $gate]
    set master [$gate getMaster]
    set name [$gate getName]
    for {set index 1} {$index < [llength $pieces]} {incr index} {
        if {[regexp {\.u_cell$} $name]} {
            set copy_name [regsub {\.u_cell$} $name "_p$index.u_cell"]
        } else {
            set copy_name "${name}_p$index"
        }
        set copy [odb::dbInst_create $block $master $copy_name]
        if {$copy eq "NULL"} {
            utl::error FLW 941 "Could not create the clock gate $copy_name."
        }
        foreach pin {CLK ENA SE} {
            set pin_net [[$gate findITerm $pin] getNet]
            if {$pin_net ne "NULL"} {
                [$copy findITerm $pin] connect $pin_net
            }
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_p$index"]
        $copy_net setSigType [$net getSigType]
        [$copy findITerm GCLK] connect $copy_net
        foreach sink [lindex $pieces $index] {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
        $copy setPlacementStatus PLACED
        lappend gates $copy
    }
    return $gates
}

# Move one clock gate to the centre of the sinks that it clocks; returns the move in um
proc clock_gate_centre {gate} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set net [[$gate findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $gate} {
            continue
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 938 "Clock gate [$gate getName] clocks nothing."
    }
    set box [$gate getBBox]
    set old_x [$box xMin]
    set old_y [$box yMin]
    set x [expr {round($sum_x / $count - [[$gate getMaster] getWidth] / 2.0)}]
    set y [expr {round($sum_y / $count - [[$gate getMaster] getHeight] / 2.0)}]
    $gate setLocation $x $y
    return [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
}

# Move every unlocked clock gate to the centre of its sinks, deepest gates first, so that
# a region gate sees its fine gates where they end up. With split_extent set, a gate
# whose sinks spread wider than that many um is split first (split_register_gate).
proc centre_register_gates {{split_extent ""} {split_min_size 4}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match "ICG*" [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend gates $inst
        }
    }
    # depth of each gate: the number of gates on its clock path
    set depth_list {}
    foreach gate $gates {
        set depth 0
        set inst $gate
        while {1} {
            set net [[$inst findITerm CLK] getNet]
            set driver [clock_gate_driver $net]
            if {$driver eq "" || ![string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set inst [$driver getInst]
            incr depth
        }
        lappend depth_list [list $gate $depth]
    }
    set moved 0
    set total_move 0.0
    set split 0
    set copies 0
    foreach entry [lsort -integer -decreasing -index 1 $depth_list] {
        set gate [lindex $entry 0]
        set pieces [list $gate]
        if {$split_extent ne ""} {
            set pieces [split_register_gate $gate $split_extent $split_min_size]
        }
        if {[llength $pieces] > 1} {
            incr split
            incr copies [expr {[llength $pieces] - 1}]
            utl::info FLW 942 "Split clock gate [$gate getName] into [llength $pieces] by location."
        }
        # Centre each piece before a shallower gate is split or moved, since it reads
        # their places
        foreach piece $pieces {
            set total_move [expr {$total_move + [clock_gate_centre $piece]}]
            incr moved
        }
    }
    if {$split_extent ne ""} {
        utl::info FLW 943 "Split $split clock gates by location, adding $copies copies."
    }
    utl::info FLW 940 [format "Moved %d clock gates to the centres of their sinks, %.1f um in all." $moved $total_move]
}
