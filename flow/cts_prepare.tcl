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
