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

foreach band $bands port $ports {
    set chain [lindex $port 0]

    # Run east to west along the lower half of the band and back along the upper half
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $half end]]
    set order [concat $lower $upper]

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
    puts [format "Scan chain %d: %d flops, %.0f um between flops" $chain $length [expr {double($wire) / $dbu}]]
}
