# Clock arrival by group on the routed tree

# Set the budgets in ps, from the loop's timing budget at 1066.7 ps
# The loop has 868 ps after uncertainty, derate, clock to Q and setup, and its chain
# takes 806 ps, so skew between the loop's flops may take the 62 ps left: 60 ps.
set loop_spread_budget 60.0
# A path between two branches sees the offset of their means and at most both spreads.
# Those three share the loop's 60 ps equally.
set branch_spread_budget 20.0
set branch_offset_budget 20.0
# Sign-off's rule for ASAP7, shown beside the port registers' figures and judged by
# sign-off alone: every port register within 5% of the period of the mean arrival of
# all flops, at every corner.
set period 1066.7
set port_budget [expr {0.05 * $period}]

# Stop with the verdict on anything missing
proc give_up {why} {
    puts "clock_skew: $why"
    puts "CLOCK SKEW FAIL"
    exit 1
}

source [file join [file dirname [info script]] sta_routed.tcl]
set sta_tag clock_skew

# Read the design, one corner alone, the constraints and the routed parasitics
set odb [setting SKEW_ODB build/flow/results/asap7/outcrop_sch/base/6_final.odb]
set sdc [setting SKEW_SDC constraints/func.sdc]
set out [setting SKEW_OUT build/clock_skew]
set corner [setting SKEW_CORNER slow]
sta_read_design $odb $sdc
file mkdir $out
sta_read_corner $corner
sta_read_constraints $sdc
if {abs([get_property [get_clocks clk] period] - $period) > 0.05} {
    give_up "clk has a period of [get_property [get_clocks clk] period] ps, not the $period ps that the budgets come from"
}
sta_read_parasitics [setting SKEW_SPEF ""] $out outcrop_sch_$corner
set unannotated [sta_unannotated_drivers]

# Find the clock pins: every flop, and each macro's read and write clocks
sta::worst_slack_cmd max
set flops {}
set macros {}
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        foreach macro_pin [get_pins -of_objects $inst] {
            if {[get_property $macro_pin direction] eq "input" && [sta::is_clock $macro_pin]} {
                lappend macros $macro_pin
            }
        }
    } else {
        lappend flops $pin
    }
}
puts "clock_skew: [llength $flops] flop clock pins, [llength $macros] macro clock pins"
if {[llength $flops] == 0 || [llength $macros] == 0} {
    give_up "no flop or no macro clock pin found"
}

# Time each clock pin and find its nearest clock gate
# The arrival is the midpoint of the early and the late arrival of the rising edge, since the
# loop budget counts the 5% derate on the clock path apart.
set arrival [dict create]
set branch [dict create]
set upper [dict create]
set bare [dict create]
foreach pin [concat $flops $macros] {
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            give_up "$name has no $side arrival of clk"
        }
        set start [$path start_path]
        if {$start eq "NULL" || [get_full_name [$start pin]] ne "clk" || [$start edge] ne "^"} {
            give_up "$name is not clocked by a rising edge at the clk port"
        }
        lappend times [expr {1e12 * ([$path arrival] - [$start arrival])}]
    }
    dict set arrival $name [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    # The path's pins run from the clock pin back to the clock port, so the first gate
    # output on it is the nearest gate, and the ones after it drive lower gates
    set gate free
    foreach step [$path pins] {
        set step_name [get_full_name $step]
        if {[dict exists $unannotated $step_name]} {
            dict incr bare $step_name
        }
        if {![$step is_top_level_port]
            && [string match ICG* [get_property [$step instance] ref_name]]
            && [get_property $step direction] eq "output"} {
            set step_gate [regsub {\.u_cell$} [get_full_name [$step instance]] {}]
            if {$gate eq "free"} {
                set gate $step_gate
            } else {
                dict set upper $step_gate 1
            }
        }
    }
    dict lappend branch $gate $name
}

# Check that every net on the clock paths has parasitics
if {[dict size $bare] > 0} {
    foreach name [lrange [lsort [dict keys $bare]] 0 19] {
        puts "clock_skew: no parasitics at $name, on the clock path of [dict get $bare $name] clock pins"
    }
    give_up "[dict size $bare] drivers on the measured clock paths have no parasitics"
}
puts "clock_skew: every net on the clock paths of [dict size $arrival] clock pins has parasitics"

# Check that every clock gate has a branch of its own or drives lower gates that have
# one. A gate of gates (a split gate's upper piece) has no branch to judge: its lower
# gates' branches carry its delay.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [regsub {\.u_cell$} [string map {\\ {}} [$inst getName]] {}]
    }
}
set gates_of_gates {}
set gates_with_branch 0
foreach gate [lsort -unique [concat $gates {u_queue_gate u_shelf_gate u_issue_gate}]] {
    if {[dict exists $branch $gate]} {
        incr gates_with_branch
        continue
    }
    if {[dict exists $upper $gate]} {
        lappend gates_of_gates $gate
        continue
    }
    give_up "no clock pin below the gate $gate"
}
if {![dict exists $branch free]} {
    give_up "no flop is clocked without a clock gate"
}
puts "clock_skew: [llength $gates] clock gates: $gates_with_branch with a branch of their own, [llength $gates_of_gates] driving only lower gates ([join [lsort $gates_of_gates] {, }])"

# Sort the flops into the loop's groups and the port registers
set groups [dict create]
foreach pin $flops {
    set name [get_full_name $pin]
    set inst [get_full_name [$pin instance]]
    dict lappend groups all $name
    if {[regexp {^u_queue\.} $inst]} {
        dict lappend groups queue $name
    } elseif {[regexp {^u_select\.} $inst]} {
        dict lappend groups select $name
    } elseif {[regexp {^u_shelf\.(g_slot\[\d+\]\.word_q|present_q|head_select_q|broadcast_tag|broadcast_valid)} $inst]} {
        dict lappend groups shelf $name
    }
}
dict set groups loop [concat [dict get $groups queue] [dict get $groups select] [dict get $groups shelf]]

# Find the port registers in the timing graph: flops that the functional inputs reach,
# and flops that reach the functional outputs
set inputs [get_ports {disp_valid[*] disp_uop[*] lhit_valid[*] lhit_tag[*] flush_valid commit_valid commit_rob_id[*]}]
set outputs [get_ports {disp_ready iss_valid[*] iss_uop[*]}]
set ports [dict create]
foreach pin [sta::find_fanout_pins [sta::get_port_pins_error from $inputs] 1 1 0 0 0 0] {
    if {![$pin is_top_level_port]} {
        dict set ports [get_full_name [$pin instance]] 1
    }
}
foreach pin [sta::find_fanin_pins [sta::get_port_pins_error to $outputs] 1 1 0 0 0 0] {
    if {![$pin is_top_level_port]} {
        dict set ports [get_full_name [$pin instance]] 1
    }
}
foreach pin $flops {
    if {[dict exists $ports [get_full_name [$pin instance]]]} {
        dict lappend groups port [get_full_name $pin]
    }
}
foreach group {queue select shelf port} {
    if {![dict exists $groups $group]} {
        give_up "no flop found for the group $group"
    }
}

# Give the count, least, mean and largest arrival of a list of clock pins
proc figures {names} {
    set times [lmap name $names {dict get $::arrival $name}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    return [list [llength $times] $least $mean $most]
}

# Print a group's line and count a miss
set misses 0
proc line {label names held passed} {
    lassign [figures $names] count least mean most
    set verdict [expr {$passed ? "pass" : "MISS"}]
    if {!$passed} {
        incr ::misses
    }
    puts [format "%-50s %5d %7.1f %7.1f %7.1f %7.1f  %-36s %s" $label $count $least $mean $most [expr {$most - $least}] $held $verdict]
}

# Judge each group
puts ""
puts "clock_skew: clock arrival in ps at the $corner corner, midway between early and late"
puts [format "%-50s %5s %7s %7s %7s %7s  %-36s %s" group count min mean max spread "figure and budget" verdict]
lassign [figures [dict get $groups all]] count least all_mean most
puts [format "%-50s %5d %7.1f %7.1f %7.1f %7.1f  %-36s %s" "all flops" $count $least $all_mean $most [expr {$most - $least}] "mean for the port registers" -]

foreach {group label} {queue "loop: queue (u_queue)" select "loop: select (u_select)" shelf "loop: shelf head window (u_shelf)" loop "loop: all three"} {
    lassign [figures [dict get $groups $group]] count least mean most
    set spread [expr {$most - $least}]
    line $label [dict get $groups $group] [format "spread %.1f, at most %.1f" $spread $loop_spread_budget] [expr {$spread <= $loop_spread_budget}]
}

# The port registers' skew is sign-off's own check (clocks): shown here beside the
# loop's figures, and judged only there.
lassign [figures [dict get $groups port]] count least mean most
set off [expr {max($most - $all_mean, $all_mean - $least)}]
puts [format "%-50s %5d %7.1f %7.1f %7.1f %7.1f  %-36s %s" "port registers" $count $least $mean $most [expr {$most - $least}] \
    [format "from all flops' mean %.1f (%.1f)" $off $port_budget] "judged by signoff"]

lassign [figures [dict get $branch free]] count least free_mean most
set spread [expr {$most - $least}]
line "free branch (no clock gate)" [dict get $branch free] [format "spread %.1f, at most %.1f" $spread $branch_spread_budget] [expr {$spread <= $branch_spread_budget}]

foreach gate [lsort -dictionary [dict keys $branch]] {
    if {$gate eq "free"} {
        continue
    }
    lassign [figures [dict get $branch $gate]] count least mean most
    set spread [expr {$most - $least}]
    set offset [expr {$mean - $free_mean}]
    set passed [expr {$spread <= $branch_spread_budget && abs($offset) <= $branch_offset_budget}]
    line $gate [dict get $branch $gate] [format "spread %.1f, mean-free %+.1f" $spread $offset] $passed
}
puts [format "clock_skew: budgets, spread of a branch at most %.1f, mean-free within %.1f" $branch_spread_budget $branch_offset_budget]

# Give the verdict
if {$misses == 0} {
    puts "CLOCK SKEW PASS"
} else {
    puts "clock_skew: $misses groups miss their budgets"
    puts "CLOCK SKEW FAIL"
    exit 1
}
