# Timing views of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# Read the corner's cell and macro libraries
# The macros have one typical view, which every corner uses, as in the flow.
set kit_corner [dict get {slow WC typical TC fast BC} $corner]
foreach library [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
puts "views: $corner corner of [file tail $::env(VIEWS_DB)]"

# Count routed nets
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}

# Extract parasitics
# The kit has one set of extraction rules, so every corner gets the same RC.
set spef $views/outcrop_sch_$corner.spef
if {$routed > 0} {
    puts "views: extracting $routed routed nets"
    define_process_corner -ext_model_index 0 X
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    log_cmd write_spef $spef
    log_cmd read_spef $spef
} elseif {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE)} {
    # Early views of an unrouted database, so that the top can start before the block is routed.
    puts "views: NOTE no routed nets, so $spef holds placement estimates, not extraction"
    source $::env(LAYER_PARASITICS_FILE)
    log_cmd estimate_parasitics -placement -spef_file $spef
} else {
    error "views: [file tail $::env(VIEWS_DB)] has no routed nets to extract"
}
report_parasitic_annotation

# Read the functional constraints with the tree built
# The SDC has no driving cell, since write_timing_model would add its delay to every arc.
set ::clock_tree_built 1
log_cmd read_sdc $::env(VIEWS_SDC)
puts [format "views: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the timing model
set liberty $views/outcrop_sch_$corner.lib
log_cmd write_timing_model -library_name outcrop_sch_$corner -cell_name outcrop_sch $liberty
puts "views: wrote $liberty and $spef"
