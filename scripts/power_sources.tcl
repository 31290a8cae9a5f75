# Supply feed points for the IR check, one a bump on the nearest M9 strap
# Prints the [power] sources lines of signoff/outcrop_sch.toml. The bump grid is the
# one that doc/plan.rst assumes: each rail's bumps 50 um apart, VSS offset by half a pitch.

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/asap7/outcrop_sch/base/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set pitch 50.0
set first {VDD 25.0 VSS 50.0}

# Collect each net's M9 strap centres
proc strap_centres {net} {
    global dbu
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    return [lsort -real -unique $centres]
}

# Place each bump's point on the strap nearest to it
foreach {name start} $first {
    set net [$block findNet $name]
    set centres [strap_centres $net]
    if {[llength $centres] == 0} {
        error "no M9 strap on $name"
    }
    set points {}
    for {set y $start} {$y < $height} {set y [expr {$y + $pitch}]} {
        for {set x $start} {$x < $width} {set x [expr {$x + $pitch}]} {
            set nearest [lindex $centres 0]
            foreach centre $centres {
                if {abs($centre - $x) < abs($nearest - $x)} {
                    set nearest $centre
                }
            }
            lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
        }
    }
    puts "power sources $name: [llength $points] points"
    puts "sources.$name = \[[join $points {, }]\]"
}
