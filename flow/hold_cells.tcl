# Delay cells for hold repair
#
# The platform bars every cell of fractional drive (*xp*), and with them the delay cells
# HB1xp67 to HB4xp67. Hold repair alone may use the delay cells: the flow frees them
# around each hold repair and bars them again after it, so that synthesis, placement and
# setup repair never use a delay cell on a path. On run n1's placement the tree's hold
# repair met hold with 1,582 HB4xp67 cells (run n2), where with BUFx2 alone it reached its
# cap of 3% at 1,918 buffers with -35.2 ps left (run n1), and run f1's router found its
# second hotspot among 418 BUFx2 hold buffers in 20 by 10 um under the rename bus
# (runs/r11_route_f1.rst).

proc ::hold_cell_list {} {
    set cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
    if {[llength $cells] == 0} {
        utl::error FLW 970 "No delay cell HB*xp67 in the loaded libraries."
    }
    return $cells
}

proc ::free_hold_cells {} {
    set cells [::hold_cell_list]
    unset_dont_use $cells
    utl::info FLW 971 "Hold repair may use [llength $cells] delay cells."
}

proc ::bar_hold_cells {} {
    set_dont_use [::hold_cell_list]
}

# Mend the scan hops that hold repair leaves under the margin. On run rel8's tree,
# repair_timing -hold spent 700 rounds on one hop, u_select.stage2_tag_q[1] QN to the SI
# pin of u_shelf.broadcast_tag[1] at -13.1 ps: each round added a buffer that the path
# never took, although the hop's driver had +902.5 ps of setup, and the rounds ended with
# the hop unmended and 533 other endpoints still under the 15 ps margin, which the
# post-route ECO then mended with 521 buffers on the routed loop. On e3fa87a's tree the
# repair stalled the same way at +5.0 ps on u_queue.g_entry[13].word_q[35]/SI. Why the
# tool stalls is not known. A delay cell put in front of rel8's pin by hand, on the same
# database, gave the hop +27.0 ps at FF. Each SI pin under the margin after hold repair
# gets one such cell, at its flop's place for the legalization after it, and the caller
# repairs hold again. A scan hop has its whole shift period for setup.
proc ::mend_stalled_scan_hops {margin} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    if {$master eq "NULL"} {
        utl::error FLW 972 "No master HB4xp67_ASAP7_75t_L for the scan hop delay cells."
    }
    set mended 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [$path_end pin]
        if {[get_property $pin lib_pin_name] ne "SI"} {
            continue
        }
        set name [get_full_name $pin]
        set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
        if {$inst eq "NULL"} {
            utl::error FLW 973 "Scan hop mend: no instance for $name."
        }
        set iterm [$inst findITerm SI]
        set net [$iterm getNet]
        set index 0
        while {[$block findInst "scan_hop_delay_$index"] ne "NULL"} {
            incr index
        }
        set cell [odb::dbInst_create $block $master "scan_hop_delay_$index"]
        set hop_net [odb::dbNet_create $block "scan_hop_delay_net_$index"]
        $iterm disconnect
        $iterm connect $hop_net
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $hop_net
        set location [$inst getLocation]
        $cell setLocation [lindex $location 0] [lindex $location 1]
        $cell setPlacementStatus PLACED
        utl::info FLW 974 [format "Scan hop to %s at %.1f ps of hold gets a delay cell." $name [expr {[$path_end slack] * 1e12}]]
        incr mended
    }
    utl::info FLW 975 "$mended scan hops under $margin ps of hold got a delay cell."
    return $mended
}
