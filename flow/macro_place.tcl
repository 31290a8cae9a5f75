# Payload and shelf tag macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the macros by instance name
set payload {}
set shelf {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_payload\.g_port\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]\.u_ram\.u_macro$} $name -> port bank]} {
        dict set payload $port $bank $inst
    } elseif {[regexp {^u_shelf\.g_bank\\?\[(\d)\\?\]\.u_ram\.u_macro$} $name -> bank]} {
        dict set shelf $bank $inst
    } else {
        utl::error FLW 910 "Macro $name has no place in the floorplan."
    }
}
foreach port {0 1 2 3} {
    foreach bank {0 1 2 3} {
        if {![dict exists $payload $port $bank]} {
            utl::error FLW 911 "Payload macro of port $port, bank $bank not found."
        }
    }
}
foreach bank {0 1 2 3} {
    if {![dict exists $shelf $bank]} {
        utl::error FLW 912 "Shelf tag macro of bank $bank not found."
    }
}

set master [[dict get $payload 0 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Pins sit on the macros' left edge in R0, so a mirrored (MY) macro and a plain one
# face each other across the channel that holds their select logic and hold buffers.
set channel 15.0
set group_width [expr {2 * $macro_width + $channel}]

# Keep the keep-outs narrow at the pin edges, so that the channel rows stay over
# 14 um wide and get taps, and a few rows high above and below the macros.
set halo_x 0.27
set halo_y 1.08

# Place one macro and give it its keep-out
# place_macro moves the macro onto the M4 tracks, and a macro moved past the core
# top goes one track lower.
proc place_bank {inst x y orientation halo_x halo_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    if {[[$inst getBBox] yMax] > [[$block getCoreArea] yMax]} {
        set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
        lassign [$inst getLocation] x_location y_location
        $inst setPlacementStatus PLACED
        $inst setLocation $x_location [expr {$y_location - $pitch}]
        $inst setPlacementStatus LOCKED
    }
    set x_halo [expr {round($halo_x * $dbu)}]
    set y_halo [expr {round($halo_y * $dbu)}]
    odb::dbBox_create $inst $x_halo $y_halo $x_halo $y_halo
}

# Payload band on the south edge, ports 0 to 3 from west to east
# Each port has two columns of two macros, banks 0 and 1 in the mirrored column
# and banks 2 and 3 in the plain one. Neighbouring groups abut back to back.
set band_width [expr {4 * $group_width}]
set band_left [expr {$core_left + round(($core_right - $core_left - $band_width) / 2)}]
foreach port {0 1 2 3} {
    set group_left [expr {$band_left + $port * $group_width}]
    foreach bank {0 1 2 3} {
        set column [expr {$bank / 2}]
        set x [expr {$group_left + $column * ($macro_width + $channel)}]
        set y [expr {$core_bottom + ($bank % 2) * $macro_height}]
        set orientation [expr {$column == 0 ? "MY" : "R0"}]
        place_bank [dict get $payload $port $bank] $x $y $orientation $halo_x $halo_y
    }
}

# Shelf tag banks on the north edge, in the east half
# Two facing pairs abut back to back and leave a channel of rows to the east edge.
# The channel inside each pair is 20 um: at 15 um, run f1's detailed router left 1,676
# of its 2,963 markers after round 5 at the south mouth of the channel between banks 0
# and 1, where both banks' pin edges (about 105 pins each) send their routes to the
# window slots (run record r11). The pairs keep the west edge of run f1 and take the
# 10 um from the east channel, whose rows end on tap cells at both ends.
set shelf_channel 20.0
set east_channel 6.2
set shelf_group_width [expr {2 * $macro_width + $shelf_channel}]
set pair_left [expr {$core_right - $east_channel - 2 * $shelf_group_width}]
set shelf_bottom [expr {$core_top - $macro_height}]
foreach bank {0 1 2 3} {
    set column [expr {$bank % 2}]
    set x [expr {$pair_left + ($bank / 2) * $shelf_group_width + $column * ($macro_width + $shelf_channel)}]
    set orientation [expr {$column == 0 ? "MY" : "R0"}]
    place_bank [dict get $shelf $bank] $x $shelf_bottom $orientation $halo_x $halo_y
}
