# Scan flops and core outline

# Sum the standard cell and the macro areas
proc cell_areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Measure the synthesized netlist
set block [ord::get_db_block]
lassign [cell_areas $block] synthesized_area macro_area

# Insert scan flops
source $::env(FLOW_DIR)/scan_replace.tcl

# Size the core for the starting utilization
lassign [cell_areas $block] cell_area macro_area
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect_ratio $::env(FLOORPLAN_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set exact_width [expr {sqrt($core_area * $aspect_ratio)}]
set exact_height [expr {sqrt($core_area / $aspect_ratio)}]

# Snap the outline to the placement grid
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {round($exact_width / $site_width) * $site_width}]
set height [expr {round($exact_height / $row_height) * $row_height}]

# From RTL freeze on, the outline is the one fixed then, whatever the netlist's area
if {[info exists ::env(FROZEN_CORE_WIDTH)] && [info exists ::env(FROZEN_CORE_HEIGHT)]} {
    puts [format "Outline of the RTL freeze: %s x %s um in place of %.3f x %.3f um" \
        $::env(FROZEN_CORE_WIDTH) $::env(FROZEN_CORE_HEIGHT) $width $height]
    set width $::env(FROZEN_CORE_WIDTH)
    set height $::env(FROZEN_CORE_HEIGHT)
}
set margin $::env(CORE_MARGIN)
set final_utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]

# Print the derivation
puts "Core outline"
puts [format "  %-40s %.1f um2" "standard cells, synthesized" $synthesized_area]
puts [format "  %-40s %.1f um2" "standard cells, with scan" $cell_area]
puts [format "  %-40s %.1f um2" "macros" $macro_area]
puts [format "  %-40s %.1f um2" "core at $::env(FLOORPLAN_UTILIZATION)% utilization" $core_area]
puts [format "  %-40s %.2f x %.2f um" "$aspect_ratio:1 outline" $exact_width $exact_height]
puts [format "  %-40s %.3f x %.3f um, %.2f%% utilization" "on the $site_width x $row_height um site grid" \
    $width $height $final_utilization]
puts [format "  %-40s %.3f x %.3f um" "die with a $margin um margin" [expr {$width + 2 * $margin}] \
    [expr {$height + 2 * $margin}]]

# Hand the outline to initialize_floorplan
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
