# Select multiplexer padding

# Find the high-pin cells within a few levels ahead of the select's registers
proc ::select_pad_cells {} {
    set levels [expr {[info exists ::env(SELECT_PAD_LEVELS)] ? $::env(SELECT_PAD_LEVELS) : 4}]
    set dpins {}
    foreach cell [get_cells -quiet {u_select.*}] {
        if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin name] eq "D"} {
                    lappend dpins $pin
                }
            }
        }
    }
    if {[llength $dpins] == 0} {
        error "select_padding: no data pin of a u_select register found"
    }
    set padded {}
    foreach cell [get_fanin -to $dpins -only_cells -flat -levels $levels] {
        if {[regexp {^(OA22x2|OA222x2|AND4x1|AND5x1)_ASAP7} [get_property $cell ref_name]]} {
            lappend padded [get_name $cell]
        }
    }
    return [list [llength $dpins] $padded]
}

lassign [::select_pad_cells] ndpins names
set insts {}
foreach name $names {
    lappend insts [get_cells $name]
}
if {[llength $insts] == 0} {
    error "select_padding: no multiplexer found ahead of the select's $ndpins register data pins"
}

# Pad the port multiplexers in every legalization, since the padding is not kept in the
# database. Run b1's last router markers all sat among 91 of them in one 5 by 6.4 um box
# (runs/r13_route_b1.rst).
set sites [expr {[info exists ::env(SELECT_PAD_SITES)] ? $::env(SELECT_PAD_SITES) : 3}]
set_placement_padding -instances $insts -left $sites -right $sites
puts "select_padding: $sites sites on each side of [llength $insts] cells ahead of $ndpins select register data pins"
