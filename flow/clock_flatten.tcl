# Clock gates taken out from under other clock gates before the tree

# Move every clock gate whose clock comes from another gate's gated clock up to that
# gate's own clock, with the AND of both enables on its enable pin. Both gates' latches
# are open while their clock is low, and the upper gate's clock stays low whenever that
# gate is shut, so the lower gate's clock is the same at every rising edge; with test
# enable t on both, (a | t) & (b | t) = (a & b) | t. Sign-off's equivalence check proves
# clock gates as enables; it has not yet run on a netlist with the gates moved.
# On run rel5's placement the region gates had 141 gates below them, and the deepest
# branch (region gate, its tree, the age gate, its tree) set the delay of every other
# branch. Flattened, the free flops' clock came at 368 ps against 518 ps, and the tree
# stage ended at -15.0 ps with 300 hold cells against -22.6 ps with 1,270 (run w2,
# runs/r18_release.rst).
proc flatten_clock_gates {and_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $and_master]
    if {$master eq "NULL"} {
        utl::error FLW 997 "No master $and_master for the clock gates' enables."
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        # Find the gate that drives this gate's clock pin, if any
        set clock_pin [$inst findITerm CLK]
        set upper ""
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set upper [$iterm getInst]
            }
        }
        if {$upper eq "" || ![string match ICG* [[$upper getMaster] getName]]} {
            continue
        }
        if {[[$upper findITerm SE] getNet] ne [[$inst findITerm SE] getNet]} {
            utl::error FLW 998 "Clock gates [$inst getName] and [$upper getName] have different test enables."
        }

        # AND the upper gate's enable into this gate's enable, beside the gate
        set and [odb::dbInst_create $block $master "clock_flatten_and_$moved"]
        set net [odb::dbNet_create $block "clock_flatten_net_$moved"]
        set enable_pin [$inst findITerm ENA]
        set own_enable [$enable_pin getNet]
        $enable_pin disconnect
        $enable_pin connect $net
        [$and findITerm A] connect [[$upper findITerm ENA] getNet]
        [$and findITerm B] connect $own_enable
        [$and findITerm Y] connect $net
        $and setLocation {*}[$inst getLocation]
        $and setPlacementStatus PLACED

        # Clock this gate from the upper gate's clock
        $clock_pin disconnect
        $clock_pin connect [[$upper findITerm CLK] getNet]
        incr moved
    }
    utl::info FLW 999 "Moved $moved clock gates from under other gates to their clock."
    return $moved
}
