set block [ord::get_db_block]
set chain_count 12

# the clock port that reaches an instance pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# instances in the order of a path that climbs the west half of their region northwards in 1 um bands, each
# band crossed alternately eastwards and westwards, and returns south through the east half.
proc snake {insts} {
    set points {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
    }
    set points [lsort -real -index 0 $points]
    set half [expr {[llength $points] / 2}]
    set order {}
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {1 -1} {
        set bands [dict create]
        foreach point $part {
            dict lappend bands [expr {int(floor([lindex $point 1]))}] $point
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction < 0} {
            set keys [lreverse $keys]
        }
        set eastwards 1
        foreach key $keys {
            set band [lsort -real -index 0 [dict get $bands $key]]
            if {!$eastwards} {
                set band [lreverse $band]
            }
            foreach point $band {
                lappend order [lindex $point 2]
            }
            set eastwards [expr {!$eastwards}]
        }
    }
    return $order
}

# scan flops by clock
set by_clock [dict create clk {} aclk {}]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set port [clock_port [$inst findITerm CLK]]
        if {$port ni {clk aclk}} {
            utl::error FLW 910 "[$inst getName]: clock from '$port', not from clk or aclk"
        }
        dict lappend by_clock $port $inst
    }
}

# chains
# chains 0 to 10 take the clk flops in vertical stripes of equal count from west to east, and chain 11 takes the
# aclk flops, so no chain changes clock and none needs a lockup latch.
set chains {}
set flops [lsort -real -index 0 [lmap inst [dict get $by_clock clk] {
    list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] $inst
}]]
set stripes [expr {$chain_count - 1}]
for {set c 0} {$c < $stripes} {incr c} {
    set first [expr {$c * [llength $flops] / $stripes}]
    set last [expr {($c + 1) * [llength $flops] / $stripes - 1}]
    lappend chains [snake [lmap pair [lrange $flops $first $last] {lindex $pair 1}]]
}
lappend chains [snake [dict get $by_clock aclk]]

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# removes a net that no longer has a reader, with the tie cells and buffers that only it needed.
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : ""}}]
        odb::dbInst_destroy $inst
        foreach input [lsearch -all -inline -not -exact $inputs ""] {
            remove_unread $input
        }
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]
    set scan_in [$block findBTerm "scan_in\[$c\]"]
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$c\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        # a kept net is dont_touch, which refuses a new pin, so the mark is lifted for the scan input
        set kept_net [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm SI] connect $net
        $net setDoNotTouch $kept_net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $net
        }
    }
    set last [lindex $chain end]
    set old [$scan_out getNet]
    $scan_out disconnect
    remove_unread $old
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_$c"]
    $scan_out connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    puts $report "chain $c [expr {$c == $chain_count - 1 ? "aclk" : "clk"}] [llength $chain] [join [lmap inst $chain {$inst getName}] { }]"
}
close $report
global_connect
utl::info FLW 911 "Stitched [llength [join $chains]] scan flops into $chain_count chains."
