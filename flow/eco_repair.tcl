# Post-route repair round with buffers and sizing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

set block [ord::get_db_block]
set changes $::env(REPORTS_DIR)/5_2_eco_changes.rpt

proc eco_report {label} {
    puts [format "ECO %s: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF, %d slew, %d capacitance violations" \
        $label [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    report_tns -digits 1
}

# Pins of a net, as instance/pin and port names
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Remove fill cells, if any
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
if {$fillers > 0} {
    remove_fillers
    utl::info FLW 960 "Removed $fillers fill cells."
}

# Read the routed parasitics that flow/eco_extract.tcl wrote in a session of its own:
# extract_parasitics drops the router's patch wires from the database it works on, and
# this session writes the database (runs/r15_gate_split.rst). The threshold-voltage swaps
# since then changed no wire.
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
if {![file exists $spef]} {
    utl::error FLW 973 "No routed parasitics at $spef: run flow/eco_extract.tcl first."
}

# Load the routing guides into the global router and estimate every net from them.
# The extracted parasitics then replace the estimates on every net. Repair estimates
# again only the nets it changes, from their incremental global routes; without the
# estimates it falls back to wire-load models (EST-0027) and sees new nets with no wire.
if {![grt::have_routes]} {
    utl::error FLW 961 "The routed database has no routing guides."
}
estimate_parasitics -global_routing
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
eco_report "before"

# Wire capacitance of a net at the slow corner, as the timer sees it
proc wire_cap {name} {
    sta::redirect_string_begin
    report_net -corner slow -digits 4 $name
    set text [sta::redirect_string_end]
    regexp {Wire capacitance: (\S+)} $text -> cap
    return $cap
}

# Sample of the nets, to check later that repair kept the extraction of those it left alone
set sample [dict create]
set count 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[incr count] % 200 == 0 && [$net getSigType] eq "SIGNAL" && [regexp {^[A-Za-z0-9_]+$} $name]} {
        dict set sample $name [wire_cap $name]
    }
}

# Masters, locations, net pins and routed nets before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
set routed {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        lappend routed [$net getName]
    }
}

# Detach every wire from its net until the repair is routed globally. The global router
# destroys the wire of every net that it routes again, as the repair goes; detached, the
# wires stay, and below the script destroys those of the touched nets alone.
set wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        lappend wires [$net getName] $wire
    }
}

# Repair slew and capacitance, then setup on the worst ECO_TNS_END_PERCENT of the
# failing endpoints, then hold up to ECO_HOLD_BUFFER_PERCENT of the instance count in
# new buffers. Pin swaps, cloning and buffer removal are left out, so that every change
# is a new buffer or a new master. Threshold-voltage swaps are left out too: the first
# ECO session made them.
global_route -start_incremental

# Keep each resized cell's threshold voltage: on run rc1's route the sizing chose the
# new size in any threshold voltage and turned 36 SLVT cells into LVT, one of them on
# the worst path (run x1, runs/r16_clock_latency.rst). Threshold voltages are the first
# ECO session's work.
set_opt_config -keep_sizing_vt true

if {$::env(ECO_REPAIR_DESIGN)} {
    repair_design_helper
}

repair_timing -setup -setup_margin 0 -repair_tns $::env(ECO_TNS_END_PERCENT) \
    -max_iterations $::env(SETUP_REPAIR_ITERATIONS) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
    -skip_vt_swap -skip_crit_vt_swap -verbose

# Reaching the buffer cap (RSZ-0060) ends hold repair with an error, and keeps its buffers
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose} message]} {
    if {![string match "*RSZ-0060*" $message]} {
        error $message
    }
    utl::warn FLW 962 "Hold repair stopped at its buffer cap."
}

# Sort the instances into added, resized (new footprint) and swapped (threshold voltage only)
set added {}
set resized {}
set swapped {}
set moving [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $before $name]} {
        lappend added $inst
        dict set moving $name 1
        continue
    }
    set old_name [lindex [dict get $before $name] 0]
    if {[$master getName] eq $old_name} {
        continue
    }
    set old_master [[ord::get_db] findMaster $old_name]
    if {[regsub {_(SL|L|R)$} $old_name {}] eq [regsub {_(SL|L|R)$} [$master getName] {}] &&
        [$old_master getWidth] == [$master getWidth] && [$old_master getHeight] == [$master getHeight]} {
        lappend swapped $inst
    } else {
        lappend resized $inst
        dict set moving $name 1
    }
}

# Every resized cell kept its threshold voltage
set vt_changed 0
foreach inst $resized {
    regexp {_(SL|L|R)$} [lindex [dict get $before [$inst getName]] 0] -> old_vt
    regexp {_(SL|L|R)$} [[$inst getMaster] getName] -> new_vt
    if {$old_vt ne $new_vt} {
        puts "Threshold voltage changed: [$inst getName], [lindex [dict get $before [$inst getName]] 0] to [[$inst getMaster] getName]"
        incr vt_changed
    }
}
if {$vt_changed > 0} {
    utl::error FLW 989 "Repair changed the threshold voltage of $vt_changed resized cells."
}

set removed {}
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}

# Legalize the added and resized cells alone: every other cell is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FLOW_DIR)/select_padding.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every other cell keeps its location and orientation
dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $moving $name]} {
        continue
    }
    lassign $state old_master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        utl::error FLW 963 "ECO moved $name, which it did not resize."
    }
}

# Touched nets: new nets, nets whose pins changed, nets on added or resized cells. A
# swapped cell keeps its pins, so its nets keep their wires.
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name]} {
        dict set touched $name "new"
    } elseif {[net_pins $net] ne [dict get $pins_before $name]} {
        dict set touched $name "pins changed"
    }
}
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] "on a changed cell"
        }
    }
}

# Route the touched nets again globally
set resistance_aware {}
if {$::env(ENABLE_RESISTANCE_AWARE)} {
    set resistance_aware -resistance_aware
}
global_route -end_incremental -verbose {*}$resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Destroy the touched nets' wires, and attach every other wire again
set destroyed 0
foreach {name wire} $wires {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $wire attach $net
    }
    if {$net eq "NULL" || [dict exists $touched $name]} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}

# Every other routed net keeps its wire
foreach name $routed {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name] && [$net getWire] eq "NULL"} {
        utl::error FLW 968 "$name lost its wire, and the repair did not touch it."
    }
}

# Every touched net has new guides
set unguided 0
dict for {name reason} $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        puts "No guides: $name ($reason)"
        incr unguided
    }
}
if {$unguided > 0} {
    utl::error FLW 964 "$unguided touched nets have no routing guides."
}

# Record the changes
set file [open $changes w]
foreach inst $added {
    puts $file "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach inst $resized {
    puts $file "resized [$inst getName] [lindex [dict get $before [$inst getName]] 0] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach inst $swapped {
    puts $file "swapped [$inst getName] [lindex [dict get $before [$inst getName]] 0] [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $file "removed $name"
}
dict for {name reason} $touched {
    puts $file "net $name $reason"
}
close $file
utl::info FLW 965 [format "ECO added %d cells, resized %d, swapped the threshold voltage of %d, removed %d; %d nets touched, %d wires destroyed (%s)." \
    [llength $added] [llength $resized] [llength $swapped] [llength $removed] [dict size $touched] $destroyed $changes]

# Annotate every net from the routed parasitics again, then estimate the touched nets
# from their new global routes. Repair estimates a net again whenever it tries a change
# on it, and keeps that estimate if it takes the change back: on run rel4's route one
# net that the repair left alone lost its extraction so (FLW-0966), and the round
# stopped. Its wire was kept, so its extraction stands.
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
foreach name [dict keys $touched] {
    est::estimate_parasitic_net [get_nets $name]
}

# The sampled nets that repair left alone keep their extracted wire capacitance
set kept 0
set lost 0
dict for {name cap} $sample {
    if {[dict exists $touched $name]} {
        continue
    }
    if {[wire_cap $name] eq $cap} {
        incr kept
    } else {
        puts "Extraction replaced: $name, $cap fF before, [wire_cap $name] fF now"
        incr lost
    }
}
if {$lost > 0} {
    utl::error FLW 966 "Repair replaced the extracted parasitics of $lost of [expr {$kept + $lost}] sampled nets."
}
utl::info FLW 967 "$kept sampled nets outside the repair keep their extracted parasitics."

eco_report "after repair, touched nets estimated"

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_grt.odb
