# Flow checks after the floorplan and after global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CHECK_STAGE)
set database [dict get {floorplan 2_floorplan.odb place 3_3_place_gp.odb} $stage]
read_db $::env(RESULTS_DIR)/$database
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# Read an SDC and treat any warning as a failure
# An SDC name that matches nothing is only a warning in OpenSTA.
proc read_constraints {sdc} {
    puts "Reading [file tail $sdc]"
    utl::redirectStringBegin
    set status [catch {read_sdc $sdc} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$status} {
        fail "[file tail $sdc] stops with: $message"
    }
    foreach line [split $log "\n"] {
        if {[regexp {WARNING|ERROR} $line]} {
            fail "[file tail $sdc]: $line"
        }
    }
}

read_constraints $::env(FUNC_SDC)

# Check that every endpoint and port is constrained in the functional mode
# rst_n has no input delay, since set_max_delay bounds it as an asynchronous input.
# The scan inputs are stitched after global placement, so until then they are left out.
puts "Checking constraints"
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock \
    -loops -generated_clocks
set log [utl::redirectStringEnd]
set findings 0
foreach line [split [string trim $log] "\n"] {
    set item [string trim $line]
    if {[regexp {^Warning: There (is|are) \d+} $item] || $item eq "rst_n"} {
        continue
    }
    if {$stage eq "floorplan" && [string match "*/SI" $item]} {
        continue
    }
    puts $line
    incr findings
}
if {$findings} {
    fail "check_setup reports $findings unconstrained or unclocked items"
}

# Read the shift constraints over the functional ones, for their names alone
read_constraints $::env(SHIFT_SDC)

# Check that the macros are placed legally
puts "Checking macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 20} {
    fail "[llength $macros] macros, not 20"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst &&
            min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
            min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Check that every supply pin is on its supply net
puts "Checking supplies"
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "check_power_grid on $net: $message"
    }
}

if {$failures} {
    utl::error FLW 987 "$failures checks failed after the $stage stage."
}
puts "All checks passed after the $stage stage."
