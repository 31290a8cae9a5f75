# Tap and end cells

# Cut the rows around each macro by the keep-out that the macro placement gave it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo [$inst getHalo]
        break
    }
}
set halo_x [expr {double([$halo xMin]) / $dbu}]
set halo_y [expr {double([$halo yMin]) / $dbu}]

# Insert taps, with a tap cell as the end cap of every row
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y
