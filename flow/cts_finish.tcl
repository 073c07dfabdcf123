set block [ord::get_db_block]

# the driver of a net, or "" for a port or a net without one.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock port that drives a net through buffers and inverters, or "" behind a clock gate.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# register file clocks
# each register file hangs on a buffer of its own, fed from the net two levels above the leaf buffer nearest to
# its clock pins, so that it is clocked one buffer stage ahead of the flops around it. the register files need
# 50 ps of hold at every corner, and the early clock saves about a quarter of the hold buffers in the channels at
# the cost of setup slack on the short paths from the write registers. the two clock pins load a net with 50 fF,
# as much as 60 flops, which is why they get their own buffer.
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    dict set leaves [$buffer getName] [list $buffer $input]
}

set added 0
foreach {iterm port} [join $::macro_clock_pins] {
    set macro [$iterm getInst]
    set name [$macro getName]
    if {[info exists macro_buffer($name)]} {
        $iterm connect $macro_net($name)
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    dict for {leaf entry} $leaves {
        lassign $entry buffer input
        if {[clock_port $input] ne $port} {
            continue
        }
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 942 "no leaf of the $port tree for $name"
    }
    lassign $best leaf_buffer parent
    set above [driver_of $parent]
    if {$above ne "" && [[$above getInst] findITerm A] ne "NULL"} {
        set parent [[[$above getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "macro_clock_buffer_$added"]
    set net [odb::dbNet_create $block "macro_clock_$added"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    set macro_buffer($name) $buffer
    set macro_net($name) $net
    incr added
}
global_connect
utl::info FLW 943 "Hung [llength $::macro_clock_pins] register file clock pins on $added buffers of the register tree."

# timing after the tree
# the port delays count from the registers' mean clock arrival, which exists only now, so the constraints are read
# again before the repairs.
set ::clock_tree_built 1
read_sdc $::env(KRATIE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(KRATIE_FLOW)/port_clocks.tcl
estimate_parasitics -placement
source $::env(KRATIE_FLOW)/retry_grant.tcl
hold_retry_grant_reserve
repair_timing_helper
release_retry_grant_reserve

# port buffers
# the repairs take out a port's buffer where it does not pay for itself in time, as on the reset port, but every
# port that switches needs one at the boundary. a missing one is put back beside its pin, and from here on all of
# them are kept from the repairs.
set restored 0
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk aclk}} {
        continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [$iterm getInst]
    }
    if {![llength $cells]} {
        continue
    }
    set master [[[lindex $cells 0] getMaster] getName]
    if {[llength $cells] == 1 && [string match BUF* $master]} {
        [lindex $cells 0] setDoNotTouch 1
        incr kept
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lassign [$bterm getFirstPinLocation] found x y
        set name [regsub -all {[][]} [$bterm getName] _]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name "input_${name}_buffer" -net_name "${name}_buffered"
        foreach iterm [[$bterm getNet] getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
        incr restored
    }
}
utl::info FLW 944 "Kept $kept port buffers and put back $restored."
detailed_placement
check_placement
estimate_parasitics -placement
