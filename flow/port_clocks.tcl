# port registers near their clock's mean arrival
# the tree is balanced to a skew bound, not to the mean, so a port register on a deep leaf can arrive more than
# the allowed 30 ps after the mean. such a register moves to the leaf net of the same clock, within 20 um, whose
# registers arrive nearest the mean. only leaves that the clock port drives through buffers alone are used, so
# that no register changes between a gated and a free branch.
set block [ord::get_db_block]
set aim_ps 12.0
set reach [ord::microns_to_dbu 20.0]

proc port_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock port that drives a net through buffers alone, or "" behind a clock gate
proc port_clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [port_clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc port_clock_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# registers that a data port reaches through logic
proc port_clock_registers {net forward} {
    set found [dict create]
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                dict set found $inst 1
            }
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# leaf nets of the free branches, with the mean arrival of their registers
set leaves [dict create]
set sums [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set time [port_clock_arrival $clock_pin]
    set source [port_clock_source $net]
    dict lappend sums $source $time
    if {$source ne ""} {
        dict lappend leaves $net $time
    }
}
foreach source {clk aclk} {
    set times [dict get $sums $source]
    set mean($source) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set moved 0
set left 0
set worst_offset 0.0
foreach bterm [$block getBTerms] {
    if {![regexp {^(ring_|slc_|s_axi_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach inst [port_clock_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        set source [port_clock_source $net]
        if {$source eq ""} {
            continue
        }
        set offset [expr {[port_clock_arrival $clock_pin] - $mean($source)}]
        set worst_offset [expr {max($worst_offset, abs($offset))}]
        if {abs($offset) <= $aim_ps} {
            continue
        }
        lassign [$inst getLocation] x y
        set best ""
        set best_offset $offset
        dict for {leaf times} $leaves {
            if {[port_clock_source $leaf] ne $source} {
                continue
            }
            lassign [[[port_clock_driver $leaf] getInst] getLocation] leaf_x leaf_y
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
                continue
            }
            set leaf_offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean($source)}]
            if {abs($leaf_offset) < abs($best_offset)} {
                set best $leaf
                set best_offset $leaf_offset
            }
        }
        if {$best eq ""} {
            incr left
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
    }
}
utl::info FLW 946 [format "Moved %d port registers to leaves nearer their clock's mean arrival, %d found none, worst offset was %.1f ps." $moved $left $worst_offset]
