# Scan hop check on a broken chain

set odb [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "build/flow/results/asap7/outcrop_sch/base/3_place.odb"}]
set out [expr {[info exists ::env(SCAN_HOPS_OUT)] ? $::env(SCAN_HOPS_OUT) : "build/scan_hops"}]/broken
set script [file normalize [file join [file dirname [info script]] .. .. scripts scan_hops.tcl]]
if {![file exists $odb]} {
    puts "scan_hops_broken: $odb is missing"
    exit 1
}
file mkdir $out
read_db $odb
set block [ord::get_db_block]

# Disconnect the scan input of the first stitched scan flop
set cut ""
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        set cut $inst
        break
    }
}
if {$cut eq ""} {
    puts "scan_hops_broken: no scan flop with a connected scan input in $odb"
    exit 1
}
puts "scan_hops_broken: disconnecting [$cut getName]/SI from [[[$cut findITerm SI] getNet] getName]"
[$cut findITerm SI] disconnect
write_db $out/broken.odb

# Run the check on the copy, which must fail on exactly one broken chain
set ::env(SCAN_ODB) $out/broken.odb
set ::env(SCAN_HOPS_OUT) $out
set status [catch {exec openroad -no_init -no_splash -exit -threads 2 $script 2>@1} log]
set log_file [open $out/scan_hops.log w]
puts $log_file $log
close $log_file
set broken [regexp -all -line {^scan_hops: chain \d BROKEN} $log]
puts "scan_hops_broken: the check exited with status $status and reports $broken broken chain(s) (log $out/scan_hops.log)"
foreach line [split $log \n] {
    if {[string match "scan_hops: chain * broken*" $line] || [string match "scan_hops: chain * BROKEN*" $line]} {
        puts "  $line"
    }
}
if {$status == 0 || $broken != 1 || ![regexp -line {^SCAN HOPS FAIL$} $log]} {
    puts "scan_hops_broken: the check did not fail on the broken chain as it should"
    exit 1
}
puts "scan_hops_broken: the check fails on the broken chain, as it should"
