# Supply feed points for the IR check, under each bump's pad
# Prints the [power] sources lines of signoff/outcrop_sch.toml. The bump grid is the
# one that doc/plan.rst assumes: each rail's bumps 50 um apart, VSS offset by half a
# pitch, each bump on a 20 um square pad that joins every M9 strap of its rail under
# it. A point stands for one strap-wide square of strap, so each strap under a pad gets
# a row of points one strap width apart along the pad's height.

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/asap7/outcrop_sch/base/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set pitch 50.0
set pad 20.0
set first {VDD 25.0 VSS 50.0}

# Each net's M9 straps: centre, width and vertical extent in um
proc strap_boxes {net} {
    global dbu
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend found [list \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box xMax] - [$box xMin]) / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box yMax]) / $dbu}]]
        }
    }
    return $found
}

foreach {name start} $first {
    set net [$block findNet $name]
    set boxes [strap_boxes $net]
    if {[llength $boxes] == 0} {
        error "no M9 strap on $name"
    }
    set points {}
    set bumps 0
    for {set y $start} {$y < $height} {set y [expr {$y + $pitch}]} {
        for {set x $start} {$x < $width} {set x [expr {$x + $pitch}]} {
            incr bumps
            set here 0
            foreach box $boxes {
                lassign $box centre strap low high
                # the whole strap width lies under the pad
                if {$centre - $strap / 2.0 < $x - $pad / 2.0 || $centre + $strap / 2.0 > $x + $pad / 2.0} {
                    continue
                }
                set count [expr {int(floor($pad / $strap))}]
                for {set i 0} {$i < $count} {incr i} {
                    set py [expr {$y - $pad / 2.0 + $strap / 2.0 + $i * $strap}]
                    if {$py - $strap / 2.0 < $low || $py + $strap / 2.0 > $high} {
                        continue
                    }
                    lappend points [format {["M9", %.3f, %.3f]} $centre $py]
                    incr here
                }
            }
            if {$here == 0} {
                error "no $name strap under the bump at $x, $y"
            }
        }
    }
    puts "power sources $name: $bumps bumps, [llength $points] points"
    # one point a line: OpenROAD's log breaks very long lines
    puts "sources.$name = \["
    foreach point $points {
        puts "    $point,"
    }
    puts "\]"
}
