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
