# Scan flop replacement

# Find the scan enable
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for the scan flop of its drive and Vt
# SDFHx* keeps the QN output of DFFHQNx*, so the functional netlist is unchanged.
# The reset synchronizer keeps its own flops, which have an asynchronous clear.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_reset_sync*" $name]} {
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        utl::error FLW 901 "No scan flop for [[$inst getMaster] getName] at $name."
    }

    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm QN] connect $output
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan replacement: $swapped flops swapped for SDFH"

# Check that no plain flop is left outside the synchronizer
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "DFF*" $master] && ![string match "u_reset_sync*" [$inst getName]]} {
        utl::error FLW 902 "[$inst getName] ($master) is a flop without scan."
    }
}
