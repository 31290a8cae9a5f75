# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set inverter_master [$db findMaster INVx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chains} {
    utl::error FLW 920 "Only $total scan flops for $chains chains."
}

# Cut the block into horizontal bands of equal flop count, one a chain
set flops [lsort -integer -index 2 $flops]
set bands {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    lappend bands [lrange $flops $first $last]
}

# Give the bands to the scan ports in the order of their heights on the east edge
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend ports [list $chain [$box yMin]]
}
set ports [lsort -integer -index 1 $ports]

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

# Order a band's flops by clock branch first and by position second.
# Flops of different gated branches can be clocked up to 75 ps apart at the fast corner,
# so each change of branch along a chain is a scan path that may need hold buffers.
# The branches whose flops lie mostly in the lower half of the band run east to west,
# the others back, and each branch's flops follow the same direction.
proc order_band {band} {
    set middle [lindex [lsort -integer -index 2 $band] [expr {[llength $band] / 2}] 2]
    set groups [dict create]
    foreach entry $band {
        dict lappend groups [clock_branch [lindex $entry 0]] $entry
    }
    set lower {}
    set upper {}
    dict for {branch members} $groups {
        set sum_x 0
        set sum_y 0
        foreach entry $members {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        set count [llength $members]
        set group [list $branch [expr {$sum_x / $count}] $members]
        if {$sum_y / $count < $middle} {
            lappend lower $group
        } else {
            lappend upper $group
        }
    }
    set order {}
    foreach group [lsort -integer -decreasing -index 1 $lower] {
        lappend order {*}[lsort -integer -decreasing -index 1 [lindex $group 2]]
    }
    foreach group [lsort -integer -index 1 $upper] {
        lappend order {*}[lsort -integer -index 1 [lindex $group 2]]
    }
    return [list $order [dict size $groups]]
}

foreach band $bands port $ports {
    set chain [lindex $port 0]
    lassign [order_band $band] order branches

    # Buffer scan_in onto the first scan input
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    set first [lindex $order 0 0]
    add_port_cell $buffer_master "scan_in_buffer_$chain" $scan_in $previous $first

    # Stitch each scan input to the output of the flop before it
    set length 0
    set wire 0
    set last_x [lindex $order 0 1]
    set last_y [lindex $order 0 2]
    foreach entry $order {
        lassign $entry flop x y
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$length"]
            [$flop findITerm QN] connect $previous
        }
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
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
    set scan_out [odb::dbNet_create $block "scan_chain_${chain}_out"]
    $port_term connect $scan_out
    set last [lindex $order end 0]
    if {$length % 2} {
        add_port_cell $inverter_master "scan_out_driver_$chain" $previous $scan_out $last
    } else {
        add_port_cell $buffer_master "scan_out_driver_$chain" $previous $scan_out $last
    }
    puts [format "Scan chain %d: %d flops of %d clock branches, %.0f um between flops" \
        $chain $length $branches [expr {double($wire) / $dbu}]]
}
