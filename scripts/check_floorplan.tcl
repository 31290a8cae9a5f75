# Floorplan and scan targets

set failures 0
proc report {figure value target passed} {
    puts [format "%-46s %-28s %-24s %s" $figure $value $target [expr {$passed ? "PASS" : "FAIL"}]]
    if {!$passed} {
        incr ::failures
    }
}

proc load {path} {
    if {![file exists $path]} {
        puts "FAIL: $path does not exist"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

puts "Floorplan database: $::env(FLOORPLAN_DB)"
puts "Placed database:    $::env(PLACED_DB)"
puts "Flow settings:      $::env(FLOW_CONFIG)"
set floorplan [load $::env(FLOORPLAN_DB)]
set block [load $::env(PLACED_DB)]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns $block [$core dx]]
set core_height [microns $block [$core dy]]

# Utilization at the floorplan, cells and macros over the core
set used 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns $floorplan [$master getWidth]] * [microns $floorplan [$master getHeight]]}]
}
set fp_core [$floorplan getCoreArea]
set utilization [expr {100.0 * $used / ([microns $floorplan [$fp_core dx]] * [microns $floorplan [$fp_core dy]])}]
report "utilization at the floorplan" [format "%.2f%%" $utilization] "48 +- 1" [expr {abs($utilization - 48.0) <= 1.0}]

# Outline, wide side north and south
set aspect_ratio [expr {$core_width / $core_height}]
report "core outline" [format "%.2f x %.2f um" $core_width $core_height] "1.6:1, wide side north" \
    [expr {abs($aspect_ratio - 1.6) <= 0.01}]
report "  width over height" [format "%.4f" $aspect_ratio] "1.6 +- 0.01" [expr {abs($aspect_ratio - 1.6) <= 0.01}]

# Find the macros
set payload {}
set shelf {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[regexp {^u_payload\.g_port\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]\.u_ram\.u_macro$} $name -> port bank]} {
        dict set payload $port $bank $inst
    } elseif {[regexp {^u_shelf\.g_bank\\?\[(\d)\\?\]\.u_ram\.u_macro$} $name -> bank]} {
        dict set shelf $bank $inst
    } else {
        report "macro $name" "unexpected" "payload or shelf" 0
    }
}
set payload_count 0
dict for {port banks} $payload {
    incr payload_count [dict size $banks]
}
report "payload macros" $payload_count 16 [expr {$payload_count == 16}]
report "shelf tag macros" [dict size $shelf] 4 [expr {[dict size $shelf] == 4}]
if {$payload_count != 16 || [dict size $shelf] != 4} {
    puts "Macro checks need all 20 macros."
    exit 1
}

# Payload groups: banks 0 and 1 mirrored west of a 15 um channel, 2 and 3 plain east of it
set group_left {}
set group_right {}
foreach port {0 1 2 3} {
    set left_box [[dict get $payload $port 0] getBBox]
    set right_box [[dict get $payload $port 2] getBBox]
    dict set group_left $port [microns $block [$left_box xMin]]
    dict set group_right $port [microns $block [$right_box xMax]]
    foreach bank {0 1 2 3} {
        set inst [dict get $payload $port $bank]
        set box [$inst getBBox]
        set expected [expr {$bank < 2 ? "MY" : "R0"}]
        report "payload port $port bank $bank orientation" [$inst getOrient] $expected \
            [expr {[$inst getOrient] eq $expected}]
        set bottom [microns $block [expr {[$box yMin] - [$core yMin]}]]
        set row_bottom [expr {($bank % 2) * [microns $block [$box getDY]]}]
        report "  bottom above the south core edge" [format "%.3f um" $bottom] [format "%.3f um" $row_bottom] \
            [expr {abs($bottom - $row_bottom) <= 0.05}]
        set column_box [expr {$bank < 2 ? $left_box : $right_box}]
        set offset [microns $block [expr {[$box xMin] - [$column_box xMin]}]]
        report "  west edge off its column" [format "%.3f um" $offset] "0 um" [expr {$offset == 0}]
    }
    set channel [microns $block [expr {[$right_box xMin] - [$left_box xMax]}]]
    report "payload port $port channel" [format "%.3f um" $channel] "15 +- 0.1 um" [expr {abs($channel - 15.0) <= 0.1}]
}
foreach port {1 2 3} {
    set gap [expr {[dict get $group_left $port] - [dict get $group_right [expr {$port - 1}]]}]
    report "payload ports [expr {$port - 1}] and $port abut" [format "%.3f um apart" $gap] "0 to 0.05 um" \
        [expr {$gap >= 0 && $gap <= 0.05}]
}

# Shelf tag banks: two facing pairs flush with the north edge in the east half
set core_middle [microns $block [expr {([$core xMin] + [$core xMax]) / 2}]]
foreach bank {0 1 2 3} {
    set inst [dict get $shelf $bank]
    set box [$inst getBBox]
    set expected [expr {$bank % 2 ? "R0" : "MY"}]
    report "shelf bank $bank orientation" [$inst getOrient] $expected [expr {[$inst getOrient] eq $expected}]
    set top_gap [microns $block [expr {[$core yMax] - [$box yMax]}]]
    report "  below the north core edge" [format "%.3f um" $top_gap] "0 to 0.05 um" \
        [expr {$top_gap >= 0 && $top_gap <= 0.05}]
    set left [microns $block [$box xMin]]
    report "  west edge" [format "%.2f um" $left] [format "east of %.2f um" $core_middle] [expr {$left >= $core_middle}]
}
foreach pair {0 2} {
    set west_box [[dict get $shelf $pair] getBBox]
    set east_box [[dict get $shelf [expr {$pair + 1}]] getBBox]
    set channel [microns $block [expr {[$east_box xMin] - [$west_box xMax]}]]
    report "shelf banks $pair and [expr {$pair + 1}] channel" [format "%.3f um" $channel] "20 +- 0.1 um" \
        [expr {abs($channel - 20.0) <= 0.1}]
}

# Keep-outs: a halo on every macro and no row inside it
set intruding 0
set halos 0
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        continue
    }
    incr halos
    set box [$inst getBBox]
    set left [expr {[$box xMin] - [$halo xMin]}]
    set bottom [expr {[$box yMin] - [$halo yMin]}]
    set right [expr {[$box xMax] + [$halo xMax]}]
    set top [expr {[$box yMax] + [$halo yMax]}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {min($right, [$row_box xMax]) > max($left, [$row_box xMin]) &&
            min($top, [$row_box yMax]) > max($bottom, [$row_box yMin])} {
            incr intruding
        }
    }
}
report "macros with a keep-out" $halos 20 [expr {$halos == 20}]
report "rows inside a keep-out" $intruding 0 [expr {$intruding == 0}]

# Pin sides by interface
proc pin_box {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return ""
    }
    return [[lindex [$bterm getBPins] 0] getBBox]
}

proc edge_of {die box} {
    if {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}

set sides {
    {disp_* north}
    {iss_* south}
    {lhit_* south}
    {flush_valid west}
    {commit_* west}
    {clk east}
    {rst_n east}
    {scan_* east}
}
foreach side $sides {
    lassign $side pattern edge
    set total 0
    set wrong 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        incr total
        set box [pin_box $block [$bterm getName]]
        if {$box eq "" || [edge_of $die $box] ne $edge} {
            incr wrong
        }
    }
    report "pins $pattern on the $edge edge" "[expr {$total - $wrong}] of $total" "all" [expr {$total > 0 && $wrong == 0}]
}

# Issue pins under their own payload group
foreach port {0 1 2 3} {
    set names [list "iss_valid\[$port\]"]
    for {set bit [expr {76 * $port}]} {$bit < 76 * ($port + 1)} {incr bit} {
        lappend names "iss_uop\[$bit\]"
    }
    set outside 0
    foreach name $names {
        set box [pin_box $block $name]
        set x [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {$x < [dict get $group_left $port] || $x > [dict get $group_right $port]} {
            incr outside
        }
    }
    report "issue port $port pins under its group" "[expr {77 - $outside}] of 77" "all" [expr {$outside == 0}]
}

# Load-hit pins where the groups of ports 1 and 2 meet
set boundary [expr {([dict get $group_right 1] + [dict get $group_left 2]) / 2}]
set farthest 0.0
foreach bterm [$block getBTerms] {
    if {[string match "lhit_*" [$bterm getName]]} {
        set box [pin_box $block [$bterm getName]]
        set x [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]]
        set farthest [expr {max($farthest, abs($x - $boundary))}]
    }
}
report "load-hit pins from the port 1 and 2 boundary" [format "%.2f um" $farthest] "5 um at most" [expr {$farthest <= 5.0}]

# Scan chains, traced from scan_in through buffers and scan flops to scan_out
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$inst getMaster] getName]]
}

# Find the scan flops and chain outputs reached from a net through repeaters
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
set through_sync 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$length <= $scan_flops} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "[llength $loads] loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        if {[string match "u_reset_sync*" [$object getName]]} {
            incr through_sync
        }
        set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
    incr chained $length
    report "scan chain $chain" "$length flops to $end" "scan_out\[$chain\]" [expr {$end eq "scan_out\[$chain\]"}]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
report "scan chain lengths" "$shortest to $longest" "within 10%" [expr {$shortest > 0 && $longest <= 1.1 * $shortest}]
report "scan flops on a chain" "$chained of $scan_flops" "all" [expr {$chained == $scan_flops}]
report "chain flops in u_reset_sync" $through_sync 0 [expr {$through_sync == 0}]

# Routing layers in the flow settings
set settings [open $::env(FLOW_CONFIG)]
set text [read $settings]
close $settings
foreach {variable expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    set value "unset"
    regexp -line "^export $variable\\s*=\\s*(\\S+)" $text -> value
    report $variable $value $expected [expr {$value eq $expected}]
}

if {$failures} {
    puts "$failures checks failed."
    exit 1
}
puts "All floorplan and scan checks passed."
