set platform $::env(PLATFORM_DIR)
set corner $::env(SKEW_CORNER)
set limit_ps 30.0
set failures 0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(SKEW_DEF)
set block [ord::get_db_block]

# a clock port that drives its sinks directly has no tree
foreach clock {clk aclk} {
    set loads [llength [[$block findNet $clock] getITerms]]
    if {$loads > 16} {
        puts "FAIL $clock drives $loads pins directly: the layout has no clock tree"
        exit 1
    }
}

# a final layout is timed on its extracted wires, and an earlier one on wires estimated from the placement,
# which take clock wires at the platform's 51 ohm/um
source $platform/setRC.tcl
if {[info exists ::env(SKEW_SPEF)] && [file exists $::env(SKEW_SPEF)]} {
    read_spef $::env(SKEW_SPEF)
    puts "$corner parasitics: extracted, [file tail $::env(SKEW_SPEF)]"
} else {
    estimate_parasitics -placement
    puts "$corner parasitics: estimated from the placement"
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

proc sequential {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ICG|fakeregfile)} [[$inst getMaster] getName]
}

proc register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# registers that a port net reaches through logic, forward from an input or back from an output
proc port_registers {net forward} {
    set found {}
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
            if {[register $inst]} {
                dict set found [$inst getName] 1
            }
            if {[sequential $inst]} {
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

proc arrival_ps {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# insertion delay at the registers
foreach clock {clk aclk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [get_cells -of_objects $pin]
        if {[string match fakeregfile* [get_property $inst ref_name]]} {
            continue
        }
        set time [arrival_ps $pin]
        lappend times $time
        dict set arrival [[sta::sta_to_db_inst $inst] getName] [list $clock $time]
    }
    set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%s %s: %d registers, insertion delay %.1f ps mean, %.1f to %.1f ps" $corner $clock \
        [llength $times] $mean($clock) [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# registers on the data ports' paths against their clock's mean
# resets, the strap and the scan ports have no budget, so they are left out.
set registers [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(ring_|slc_|s_axi_)} $name] || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach inst [port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
        dict lappend registers $inst $name
    }
}
set rows {}
dict for {inst ports} $registers {
    if {![dict exists $arrival $inst]} {
        puts "FAIL $inst on the path of [lindex $ports 0] is clocked by neither clk nor aclk"
        incr failures
        continue
    }
    lassign [dict get $arrival $inst] clock time
    set offset [expr {$time - $mean($clock)}]
    lappend rows [list [expr {abs($offset)}] $offset $inst $clock [lindex $ports 0]]
}

set table [open $::env(SKEW_TABLE) w]
puts $table "offset_ps clock register port"
set over 0
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row size offset inst clock port
    puts $table [format "%+.1f %s %s %s" $offset $clock $inst $port]
    if {$size > $limit_ps && [incr over] <= 20} {
        puts [format "FAIL %s %s (%s, port %s) is %+.1f ps from the mean" $corner $inst $clock $port $offset]
    }
}
close $table
set worst [tcl::mathfunc::max 0.0 {*}[lmap row $rows {lindex $row 0}]]
puts [format "%s: %d port registers, worst %.1f ps from their clock's mean, %d beyond %.0f ps" \
    $corner [llength $rows] $worst $over $limit_ps]
if {$over || $failures || ![llength $rows]} {
    exit 1
}
