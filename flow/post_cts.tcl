# Timing repair after the clock tree

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Free scan_en, so that repair also fixes hold on the scan paths that shift mode uses.
# Sign-off holds it at 0 in func and leaves it free in shift, where it is timed from its
# port to every SE pin against its 5 ns budget.
unset_case_analysis [get_ports scan_en]

# Stitch the scan chains again, now by the tree's leaf clusters (flow/scan_stitch.tcl).
# On run c1's tree, 1,304 of the 3,931 scan hops joined flops on different leaves and
# took 644 of the 718 hold cells on scan inputs; stitched again on the same tree, 653
# hops did (runs/r15_gate_split.rst). SCAN_RESTITCH = 0 keeps the first stitch.
if {![info exists ::env(SCAN_RESTITCH)] || $::env(SCAN_RESTITCH)} {
    source $::env(FLOW_DIR)/scan_stitch.tcl
    restitch_scan_chains scan_leaf
}

# scan_en is static in functional use, so its setup at the functional period is no real
# path. Its hold here has the same zero budget as in shift.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Buffer scan_en, which was a constant until now and drives every scan flop and clock gate
repair_design_helper
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_balance.tcl

# Feed the free flops' tree from the macro tree's root buffer (CLOCK_SHARED_ROOT).
# The tree builder splits the clock at the port into the macro tree and a chain of delay
# buffers in front of the free flops' tree, so that a free launch and a gated capture
# share only the port and CRPR gives nothing back. The chain's head moves to the root
# buffer's output, and the chain loses as many buffers as the root buffer and its wire
# replace, rounded down: the free flops must not end up earlier than the gated branches,
# since the balancing below can only delay those.
if {[info exists ::env(CLOCK_SHARED_ROOT)] && $::env(CLOCK_SHARED_ROOT)} {
    # Find the clock port's net and its loads
    set block [ord::get_db_block]
    set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
    set port_net [[$block findBTerm [get_full_name $clock_port]] getNet]
    set port_loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend port_loads $iterm
        }
    }

    # Tell the free flops' chain head from the macro tree's root buffer by a free flop's clock path
    set free_before {}
    set free_cells {}
    dict for {pin entry} [clock_balance_arrivals] {
        lassign $entry arrival gates root cells
        if {[llength $gates] == 0} {
            lappend free_before $arrival
            set free_cells $cells
        }
    }
    set head_input ""
    set root_buffer ""
    foreach iterm $port_loads {
        if {[[$iterm getInst] getName] in $free_cells} {
            set head_input $iterm
        } else {
            set root_buffer [$iterm getInst]
        }
    }
    if {[llength $port_loads] != 2 || $head_input eq "" || $root_buffer eq ""
        || ![get_property [get_lib_cells -of_objects [get_cells [$root_buffer getName]]] is_buffer]} {
        utl::warn FLW 979 "The clock port drives [llength $port_loads] cells, not a root buffer and a chain to the free flops; the tree is left as built."
    } else {
        # Collect the chain of single-load buffers from the head
        set chain {}
        set inst [$head_input getInst]
        while {[get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
            lappend chain $inst
            set loads {}
            foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} {
                break
            }
            set inst [[lindex $loads 0] getInst]
        }

        # Move the head behind the root buffer and measure what that added
        set head_name [[$head_input getInst] getName]
        set head_pin [[$head_input getMTerm] getName]
        set arrival_before [clock_balance_pin_arrival $head_name/$head_pin]
        set root_net [[$root_buffer getFirstOutput] getNet]
        $head_input disconnect
        $head_input connect $root_net
        estimate_parasitics -placement
        set arrival_after [clock_balance_pin_arrival $head_name/$head_pin]
        set added [expr {$arrival_after - $arrival_before}]

        # Measure one chain buffer with its wire, from its input to the next one's
        set count 0
        set stage 0.0
        if {[llength $chain] > 1} {
            set next_inputs {}
            foreach iterm [[[[$head_input getInst] getFirstOutput] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next_inputs $iterm
                }
            }
            set next_input [lindex $next_inputs 0]
            set next_pin [[$next_input getInst] getName]/[[$next_input getMTerm] getName]
            set stage [expr {[clock_balance_pin_arrival $next_pin] - $arrival_after}]
            if {$stage > 0} {
                set count [expr {min([llength $chain] - 1, int(floor($added / $stage)))}]
            }
        }

        # Remove that many buffers from the head, their loads moving to the root buffer's output
        foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
            set output_net [[$buffer getFirstOutput] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $root_net
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
        }
        estimate_parasitics -placement

        # Report the move
        set free_after {}
        dict for {pin entry} [clock_balance_arrivals] {
            if {[llength [lindex $entry 1]] == 0} {
                lappend free_after [lindex $entry 0]
            }
        }
        utl::info FLW 978 [format "Clock chain %s moved behind %s, %+.1f ps at its input; removed %d of its %d buffers of %.1f ps; free flops' mean clock arrival %.1f -> %.1f ps." \
            $head_name [$root_buffer getName] $added $count [llength $chain] $stage \
            [clock_balance_mean $free_before] [clock_balance_mean $free_after]]
    }
}

# Delay the gated branches that the tree left early against the free flops
# (flow/clock_balance.tcl). On run d1's tree this took the worst setup slack before
# repair from -107.5 to -70.3 ps and the total from -81.7 to -43.1 ns, with 77 buffers
# (runs/r15_gate_split.rst). CLOCK_BALANCE_MAX_BUFFERS = 0 leaves the tree as built.
if {$::env(CLOCK_BALANCE_MAX_BUFFERS) > 0} {
    balance_gated_branches $::env(CLOCK_BALANCE_BUFFER) $::env(CLOCK_BALANCE_MAX_BUFFERS)
    detailed_placement
    estimate_parasitics -placement
}

# Tree figures before repair
report_clock_skew -setup
report_clock_min_period

# Repair setup on the worst tenth of the failing endpoints (TNS_END_PERCENT), then hold
# at both corners, and legalize. Until commit c446487 and the write-gate change after it,
# the clock gates' enables arrived up to 230 ps late after the tree, since a gate's clock
# pin is about 400 ps ahead of the registers below it, and setup repair did not converge;
# now every gate's enable comes from registers through a few gates.
# Hold repair is capped at 3% of the instances in buffers: past about 2,900 buffers it
# added a buffer a round without changing the total hold slack, on scan paths between
# registers of different gated branches. The chains are now stitched by clock branch
# (flow/scan_stitch.tcl), which leaves far fewer such paths.
# Hold repair may use the delay cells HB1xp67 to HB4xp67, which the flow frees around it
# alone (flow/hold_cells.tcl).
# Reaching the cap stops repair_timing with RSZ-0060; the message is printed and the
# stage goes on, and the hold slack that remains is reported below.
# Setup repair gets -max_iterations SETUP_REPAIR_ITERATIONS, which did not bound it in
# runs e1 and s1 (flow/config.mk): on the tree of run q1 it took about 11 s a move and had
# brought the worst slack from -74 to -66 ps after 110 moves (20 minutes), since most of
# what is left is clock-tree skew and derate, not logic; in run s1 it took 23 minutes
# from -83 to -44.1 ps (runs/r08_clock_gates.rst). POST_CTS_SETUP_REPAIR = 0 leaves it out.
if {![info exists ::env(POST_CTS_SETUP_REPAIR)] || $::env(POST_CTS_SETUP_REPAIR)} {
    repair_timing_helper -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
    estimate_parasitics -placement
}
source $::env(FLOW_DIR)/hold_cells.tcl
free_hold_cells
if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
    puts "Hold repair stopped: $message"
}
# The scan hops that hold repair left under the margin get a delay cell each, and hold
# is repaired again for the endpoints left behind them, up to three times
# (flow/hold_cells.tcl).
for {set round 0} {$round < 3} {incr round} {
    if {[mend_stalled_scan_hops $::env(HOLD_SLACK_MARGIN)] == 0} {
        break
    }
    estimate_parasitics -placement
    if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
        puts "Hold repair stopped: $message"
    }
}
bar_hold_cells
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
