# Context SDC of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set source_sdc $::env(VIEWS_MODE_SDC)

# Read the three corners, each with the parasitics that views-timing extracted
# The macros have one typical view, which every corner uses, as in the flow. The RVT
# buffer library holds the ports' driving cell, which the design does not use.
set corners {slow {WC SS} typical {TC TT} fast {BC FF}}
define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
    lassign $names kit_corner process
    set driver [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*]
    foreach library [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $driver] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(VIEWS_DB)
puts "views: context of mode $mode on [file tail $::env(VIEWS_DB)]"
foreach corner [dict keys $corners] {
    set spef $views/outcrop_sch_$corner.spef
    if {![file exists $spef]} {
        error "views: $spef is missing; make views-timing writes it"
    }
    log_cmd read_spef -corner $corner $spef
}

# Read the mode's constraints with the tree built
# at_mean_arrival picks the register whose clock arrives nearest the mean at every corner.
set ::clock_tree_built 1
log_cmd read_sdc $source_sdc
set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
    error "views: $source_sdc chose [llength $chosen] reference registers for clk, not one"
}
set reference [string range [lindex $chosen 0] 4 end]
if {[llength [get_pins $reference]] != 1} {
    error "views: the reference pin $reference does not resolve to one pin"
}

# Measure the mean arrival and the reference register's offset at each corner
lassign [::clock_arrival::measure clk] name pins means
set reference_times [::clock_arrival::at_vertex [lindex [[sta::find_pin $reference] vertices] 0] rise 1]
set arrivals {}
foreach corner [dict keys $corners] {
    set mean [expr {1e12 * [dict get $means $corner]}]
    set offset [expr {1e12 * [dict get $reference_times clk $corner] - $mean}]
    lappend arrivals [format "#   %-9s %9.1f ps %12.1f ps" $corner $mean $offset]
    puts [format "views: %s corner, mean clock arrival %.1f ps over %d registers, reference register %+.1f ps from it" \
        $corner $mean [dict size $pins] $offset]
}

# Measure the worst slack against each interface's budget at each corner
# These are the block's own constraints, with its derates and the ports' driving cell.
set interfaces {
    "rename in" {disp_valid[*] disp_uop[*]} from
    "rename out" disp_ready to
    "issue ports" {iss_valid[*] iss_uop[*]} to
    "load hits" {lhit_valid[*] lhit_tag[*]} from
    "flush" flush_valid from
    "commit" {commit_valid commit_rob_id[*]} from
    "scan in" {scan_en scan_in[*]} from
    "scan out" {scan_out[*]} to
}
set slacks {}
foreach {label ports direction} $interfaces {
    set line [format "#   %-12s" $label]
    foreach corner [dict keys $corners] {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -corner $corner -$direction [get_ports $ports] -group_path_count 1]
            if {[llength $paths]} {
                append line [format " %8.1f" [get_property [lindex $paths 0] slack]]
            } else {
                append line [format " %8s" none]
            }
        }
    }
    lappend slacks $line
    puts "views: slack, setup and hold at each corner, ps:[string range $line 1 end]"
}

# Rewrite the mode's SDC without the sign-off helper
# Paragraphs with derates are left out, since on-chip variation is the reader's own setting.
set file [open $source_sdc]
set text [read $file]
close $file
set paragraphs {}
set dropped 0
foreach paragraph [split [regsub -all {\n\n+} [string trim $text] "\x01"] "\x01"] {
    if {[string match "*set_timing_derate*" $paragraph]} {
        incr dropped
        continue
    }
    lappend paragraphs $paragraph
}
set body [join [lrange $paragraphs 1 end] "\n\n"]
set body [regsub {if \{\[info exists ::clock_tree_built\][^\n]*\{\n\s*(set_propagated_clock[^\n]*)\n\}} $body {\1}]
set body [regsub -all -line {^source /opt/signoff/sdc\.tcl\n} $body {}]
set body [regsub -all -line {^set outside \[at_mean_arrival clk\]\n} $body {}]
set budget "\{*\}\$outside"
if {[string first $budget $body] < 0} {
    error "views: $source_sdc sets no budget against the mean clock arrival"
}
foreach left {"$" "::" "source " "at_mean_arrival" "{*}"} {
    if {[string first $left [string map [list $budget ""] $body]] >= 0} {
        error "views: the context of $source_sdc still holds '$left'"
    }
}
set body [string map [list $budget "-clock clk -reference_pin \[get_pins \{$reference\}\]"] $body]
if {$dropped == 0} {
    error "views: $source_sdc has no derate paragraph to leave out"
}

# Write the context SDC
set context $views/outcrop_sch_context_$mode.sdc
set file [open $context w]
puts $file "# Outcrop-SCH context, mode $mode"
puts $file "# Generated by scripts/views/write_context.tcl from constraints/[file tail $source_sdc]"
puts $file "# and [file tail $::env(VIEWS_DB)]; do not edit."
puts $file "#"
puts $file "# These are the clock, drivers, loads and port budgets that each outcrop_sch is"
puts $file "# built and checked against, without the block's derates. A budget counts from the"
puts $file "# clock at the reference register, the one nearest the mean arrival at every corner:"
puts $file "# $reference."
puts $file "# Read it with the block's netlist and SPEF, at the chip after current_instance."
puts $file "# The Liberty model has no inner pins: with it, add the mean arrival below to each"
puts $file "# input delay and subtract it from each output delay."
puts $file "#"
puts $file "#   corner    mean arrival   reference register from it"
foreach line $arrivals {
    puts $file $line
}
puts $file "#"
puts $file "# Worst slack against the budgets with the block's derates, setup and hold, ps:"
puts $file "#                    slow              typical           fast"
foreach line $slacks {
    puts $file $line
}
puts $file ""
puts $file $body
close $file
puts "views: wrote $context"
