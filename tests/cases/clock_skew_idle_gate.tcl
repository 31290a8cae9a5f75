# Clock skew check on a clock gate with nothing below it

set odb [expr {[info exists ::env(SKEW_ODB)] ? $::env(SKEW_ODB) : "build/flow/results/asap7/outcrop_sch/base/6_final.odb"}]
set out [expr {[info exists ::env(SKEW_OUT)] ? $::env(SKEW_OUT) : "build/clock_skew"}]/idle_gate
set script [file normalize [file join [file dirname [info script]] .. .. scripts clock_skew.tcl]]
if {![file exists $odb]} {
    puts "clock_skew_idle_gate: $odb is missing"
    exit 1
}
file mkdir $out
read_db $odb
set block [ord::get_db_block]

# Add a clock gate beside the first one with no pin connected, so that no clock pin is
# below it. Its clock and enable stay open: a load on a routed net would leave that net
# without parasitics in the SPEF, and the check would stop on that first.
set model ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set model $inst
        break
    }
}
if {$model eq ""} {
    puts "clock_skew_idle_gate: no clock gate in $odb"
    exit 1
}
set idle [odb::dbInst_create $block [$model getMaster] case_idle_gate]
lassign [$model getLocation] x y
$idle setLocation $x $y
$idle setPlacementStatus PLACED
puts "clock_skew_idle_gate: added case_idle_gate ([[$model getMaster] getName]) beside [$model getName], with no pin connected"
write_db $out/idle_gate.odb

# Run the check on the copy, which must fail on the idle gate
set ::env(SKEW_ODB) $out/idle_gate.odb
set ::env(SKEW_OUT) $out
set status [catch {exec openroad -no_init -no_splash -exit -threads 2 $script 2>@1} log]
set log_file [open $out/clock_skew.log w]
puts $log_file $log
close $log_file
puts "clock_skew_idle_gate: the check exited with status $status (log $out/clock_skew.log)"
foreach line [split $log \n] {
    if {[string match "clock_skew: no clock pin below*" $line]} {
        puts "  $line"
    }
}
if {$status == 0 || ![regexp -line {^clock_skew: no clock pin below the gate case_idle_gate$} $log]
    || ![regexp -line {^CLOCK SKEW FAIL$} $log]} {
    puts "clock_skew_idle_gate: the check did not fail on the idle gate as it should"
    exit 1
}
puts "clock_skew_idle_gate: the check fails on the idle gate, as it should"
