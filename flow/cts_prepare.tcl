# clock wires
# the tree is routed on M4 to M7, so its wires are estimated as M5, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# register file clocks
# the tree builder would give the 32 clock pins of the register files a tree of their own, clocked well before
# the flops around them. they leave the clock nets here and join the register tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach port {clk aclk} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend ::macro_clock_pins [list $iterm $port]
            $iterm disconnect
        }
    }
}
if {[llength $::macro_clock_pins] != 32} {
    utl::error FLW 940 "found [llength $::macro_clock_pins] register file clock pins on the clock nets, not 32"
}
utl::info FLW 941 "Took [llength $::macro_clock_pins] register file clock pins off the clock nets."

# clock gates
# the tree builder roots each gated branch at its gate and fans it out from there in one or two levels. a gate
# left at the edge of its registers puts the far ones at the end of long unbuffered wires, up to 50 ps after the
# near ones, so each gate moves to the centroid of the registers that it clocks before the tree is built. the gates
# are the cells that drive register clock pins, found after the register files have left the clock nets.
set groups [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend groups [$iterm getInst] [sta::sta_to_db_pin $pin]
        }
    }
}
dict for {gate pins} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set box [$gate getBBox]
    $gate setLocation [expr {$sum_x / [llength $pins] - [$box getDX] / 2}] [expr {$sum_y / [llength $pins] - [$box getDY] / 2}]
}
detailed_placement
utl::info FLW 945 "Moved [dict size $groups] clock gates to the centroids of their registers."
