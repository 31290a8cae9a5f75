# Gated branch balancing after the clock tree

# Give the late rising arrival in ps of each flop and macro clock pin, the names of the
# clock gates on its clock path (root first), the input pin just after the nearest gate
# and the cells of the clock path, as a dict: pin name -> {arrival {gate ...} root {cell ...}}
proc clock_balance_arrivals {} {
    sta::worst_slack_cmd max
    set result [dict create]
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path eq "NULL"} {
            utl::error FLW 950 "[get_full_name $pin] has no arrival of the clock."
        }
        # The path's pins run from the clock pin back to the clock port. The input pin
        # just after the nearest gate is the root of the branch below it.
        set gates {}
        set root ""
        set previous ""
        foreach step [$path pins] {
            if {![$step is_top_level_port] && [get_property $step direction] eq "output"
                && [string match ICG* [get_property [$step instance] ref_name]]} {
                if {[llength $gates] == 0} {
                    set root $previous
                }
                lappend gates [get_full_name [$step instance]]
            }
            if {[get_property $step direction] eq "input"} {
                set previous [get_full_name $step]
            }
        }
        set cells [lmap step [$path pins] {get_full_name [$step instance]}]
        dict set result [get_full_name $pin] \
            [list [expr {1e12 * [$path arrival]}] [lreverse $gates] $root [lsort -unique $cells]]
    }
    return $result
}

# Give the late rising arrival in ps at one pin (instance/pin)
proc clock_balance_pin_arrival {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        utl::error FLW 980 "$pin_name has no arrival of the clock."
    }
    return [expr {1e12 * [$path arrival]}]
}

# Give the mean of a list of numbers
proc clock_balance_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Put one buffer of the given master in front of an input pin (instance/pin)
proc clock_balance_insert {pin_name master index} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    # odb keeps the brackets of a name escaped
    set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
    set gate [$block findInst $inst_name]
    if {$gate eq "NULL"} {
        utl::error FLW 951 "No instance $inst_name in the block."
    }
    set clock_pin [$gate findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $master "clock_balance_$index"]
    set new_net [odb::dbNet_create $block "clock_balance_net_$index"]
    $new_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
}

# Give the delay in ps that one buffer of master_name, just inserted, added to the mean
# late arrival of the given clock pins, whose mean was old_mean
proc clock_balance_step {master_name pins old_mean} {
    estimate_parasitics -placement
    set after [clock_balance_arrivals]
    set values [lmap pin $pins {lindex [dict get $after $pin] 0}]
    set step [expr {[clock_balance_mean $values] - $old_mean}]
    if {$step < 5.0} {
        utl::error FLW 955 [format "One $master_name delayed the branch by %.1f ps only." $step]
    }
    utl::info FLW 956 [format "One %s in front of a branch delays it by %.1f ps." $master_name $step]
    return $step
}

# Balance the clock gates' branches against the free flops with buffers of master_name,
# at most max_buffers in front of one gate or branch root. The tree builder leaves gated
# branches up to 63 ps early at the slow corner (run d1), so the gates are delayed level
# by level from the root, each by its least early branch so that no branch ends up late,
# and then each branch that is still early at its own root. A macro's read or write gate
# clocks the macro's clock pin alone, which is its branch: run d2n's routed database had
# 16 of them 21 to 29 ps before the free flops at SS, where setup into the macros' write
# data was among the worst (runs/r16_clock_latency.rst). Returns the buffers inserted.
proc balance_gated_branches {master_name max_buffers} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 952 "No master $master_name."
    }
    set inserted 0
    set step ""
    set arrivals [clock_balance_arrivals]
    set free {}
    set depth 0
    dict for {pin entry} $arrivals {
        lassign $entry arrival gates
        if {[llength $gates] == 0} {
            lappend free $arrival
        }
        set depth [expr {max($depth, [llength $gates])}]
    }
    if {[llength $free] == 0} {
        utl::error FLW 953 "No flop is clocked without a clock gate."
    }
    set target [clock_balance_mean $free]
    utl::info FLW 954 [format "Free flops: %d, mean clock arrival %.1f ps." [llength $free] $target]
    for {set level 0} {$level < $depth} {incr level} {
        # Branches below each gate of this level, a branch being the flops of one deepest gate
        set below [dict create]
        dict for {pin entry} $arrivals {
            lassign $entry arrival gates root
            if {[llength $gates] > $level} {
                dict lappend below [lindex $gates $level] [list [lindex $gates end] $arrival]
            }
        }
        set changed 0
        dict for {gate members} $below {
            set branches [dict create]
            foreach member $members {
                dict lappend branches [lindex $member 0] [lindex $member 1]
            }
            set latest ""
            dict for {branch values} $branches {
                set mean [clock_balance_mean $values]
                if {$latest eq "" || $mean > $latest} {
                    set latest $mean
                }
            }
            set early [expr {$target - $latest}]
            if {$step eq ""} {
                set count [expr {$early >= 10.0 ? 1 : 0}]
            } else {
                set count [expr {min($max_buffers, int(floor($early / $step + 0.5)))}]
            }
            if {$count <= 0} {
                continue
            }
            for {set n 0} {$n < $count} {incr n} {
                clock_balance_insert $gate/CLK $master $inserted
                incr inserted
            }
            incr changed
            if {$step eq ""} {
                # Measure one buffer's delay on the first gate, then go on with it
                set pins {}
                dict for {pin entry} $arrivals {
                    if {[lindex $entry 1 $level] eq $gate} {
                        lappend pins $pin
                    }
                }
                set old_values [lmap member $members {lindex $member 1}]
                set step [clock_balance_step $master_name $pins [clock_balance_mean $old_values]]
            }
        }
        if {$changed > 0} {
            estimate_parasitics -placement
            set arrivals [clock_balance_arrivals]
        }
        utl::info FLW 957 "Clock gates of level $level: $changed delayed."
    }
    # Delay each branch that is still early at its own root, the input pin just after its
    # gate, where that pin leads to none of the branch's child gates
    set roots [dict create]
    set root_pins [dict create]
    set through [dict create]
    dict for {pin entry} $arrivals {
        lassign $entry arrival gates root cells
        foreach cell $cells {
            dict set through $cell $root 1
        }
        if {[llength $gates] > 0 && $root ne ""} {
            dict lappend roots $root $arrival
            dict lappend root_pins $root $pin
        }
    }
    set changed 0
    dict for {root values} $roots {
        # a root whose cell also clocks flops of another root is shared: leave it
        if {[dict size [dict get $through [file dirname $root]]] > 1} {
            continue
        }
        # The step is still unmeasured when no gate was early enough for a buffer
        set early [expr {$target - [clock_balance_mean $values]}]
        if {$step eq ""} {
            set count [expr {$early >= 10.0 ? 1 : 0}]
        } else {
            set count [expr {min($max_buffers, int(floor($early / $step + 0.5)))}]
        }
        if {$count <= 0} {
            continue
        }
        for {set n 0} {$n < $count} {incr n} {
            clock_balance_insert $root $master $inserted
            incr inserted
        }
        incr changed
        if {$step eq ""} {
            set step [clock_balance_step $master_name [dict get $root_pins $root] [clock_balance_mean $values]]
        }
    }
    if {$changed > 0} {
        estimate_parasitics -placement
        set arrivals [clock_balance_arrivals]
    }
    utl::info FLW 959 "Branch roots delayed: $changed."
    # Report each branch's mean against the free flops'
    set branches [dict create]
    dict for {pin entry} $arrivals {
        lassign $entry arrival gates
        dict lappend branches [expr {[llength $gates] ? [lindex $gates end] : "free"}] $arrival
    }
    set worst 0.0
    dict for {branch values} $branches {
        set offset [expr {[clock_balance_mean $values] - $target}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    utl::info FLW 958 [format "Inserted %d buffers; branch means now from the free flops' mean by %+.1f ps at most." $inserted $worst]
    return $inserted
}
