# Scan pins by chain

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Collect the heights of the scan flops, placed without pins
set heights {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set heights [lsort -integer $heights]
set total [llength $heights]
if {$total < $chains} {
    utl::error FLW 986 "Only $total scan flops for $chains chains."
}

# Put each chain's scan_in and scan_out on the east edge at the heights of its band
# flow/scan_stitch.tcl cuts the same bands of equal flop count after global placement,
# runs each chain west along the lower half of its band and back along the upper half,
# and takes the ports in order of height. scan_in goes at the lower half's middle and
# scan_out at the upper half's, each within 1.5 um.
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set count [expr {($chain + 1) * $total / $chains - $first}]
    set lower [expr {double([lindex $heights [expr {$first + $count / 4}]]) / $dbu}]
    set upper [expr {double([lindex $heights [expr {$first + 3 * $count / 4}]]) / $dbu}]
    set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$lower - 1.5}] [expr {$lower + 1.5}]] \
        -pin_names [get_ports "scan_in\[$chain\]"]
    set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$upper - 1.5}] [expr {$upper + 1.5}]] \
        -pin_names [get_ports "scan_out\[$chain\]"]
    puts [format "Scan chain %d: scan_in at %.1f um, scan_out at %.1f um" $chain $lower $upper]
}
