set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $lef_dir/fakeregfile_128x64.lef
if {[file extension $::env(SCAN_NETLIST)] eq ".v"} {
    read_verilog $::env(SCAN_NETLIST)
    link_design kratie_ni
} else {
    read_def $::env(SCAN_NETLIST)
}
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/kratie_ni.v

set chain_count 12
set balance 4
set failures 0

proc fail {text} {
    if {[incr ::failures] <= 20} {
        puts "FAIL $text"
    }
}

proc passes_signal {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# scan inputs and scan outputs that a net reaches through buffers and inverters, each with its inversions
proc followers {net {inverted 0} {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 16} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[passes_signal $inst]} {
            set flip [string match INV* [[$inst getMaster] getName]]
            lappend found {*}[followers [output_net $inst] [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
        }
    }
    return $found
}

# the instance that drives a net, behind buffers and inverters
proc source_inst {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![passes_signal $driver]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# the port behind a clock or enable pin, through buffers and the clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL" && [passes_signal $driver]} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# a synchronizer's first stage has a tied data input
proc tied_data {inst} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return 0
    }
    set driver [source_inst [$data getNet]]
    expr {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]}
}

# chains
set report [open $out_dir/chains.txt w]
set lengths {}
set members 0
for {set c 0} {$c < $chain_count} {incr c} {
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    set length 0
    set inverted 0
    set clocks {}
    set end ""
    while {$length <= 20000} {
        set next [followers $net]
        if {[llength $next] != 1} {
            set end "[llength $next] scan loads after $length flops"
            break
        }
        lassign [lindex $next 0] kind object flip
        set inverted [expr {$inverted ^ $flip}]
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        # the scan flops have only an inverted output
        set inverted [expr {$inverted ^ 1}]
        dict set clocks [source_port [$object findITerm CLK]] 1
        if {[source_port [$object findITerm SE]] ne "scan_en"} {
            fail "[$object getName] in chain $c takes its scan enable from elsewhere than scan_en"
        }
        set net [[$object findITerm QN] getNet]
    }
    set clock [join [dict keys $clocks] ,]
    set expected [expr {$c == $chain_count - 1 ? "aclk" : "clk"}]
    set driver [source_inst [[$block findBTerm "scan_out\[$c\]"] getNet]]
    if {$end ne "scan_out\[$c\]"} {
        fail "chain $c from scan_in\[$c\] ends at $end, not at scan_out\[$c\]"
    }
    if {$clock ne $expected} {
        fail "chain $c is clocked by '$clock', not by $expected alone"
    }
    if {$driver ne "NULL" && [tied_data $driver]} {
        fail "chain $c ends on [$driver getName], a synchronizer's first stage"
    }
    puts "chain $c: $length flops on $clock, [expr {$inverted ? "inverted" : "not inverted"}] at scan_out"
    puts $report "$c $length $inverted $clock"
    if {$c < $chain_count - 1} {
        lappend lengths $length
    }
    incr members $length
}
close $report

# coverage, clock gates and balance
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
    } elseif {[string match ICG* $master] && [source_port [$inst findITerm SE]] ne "scan_en"} {
        fail "clock gate [$inst getName] takes its test enable from elsewhere than scan_en"
    }
}
if {$members != $scan_flops} {
    fail "the chains hold $members flops of $scan_flops scan flops"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "$scan_flops scan flops, clk chains differ by at most $spread"
if {$spread > $balance} {
    fail "the clk chains differ by $spread flops, more than $balance"
}
if {$failures} {
    puts "$failures faults"
    exit 1
}
