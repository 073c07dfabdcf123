source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

# patch procedures
# every net whose pins change loses its wires, so that the router connects it again
set ::eco_nets [dict create]
set ::eco_cells {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_nets [$net getName] $net
    }
}

proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 960 "ECO net $name is not in the database"
    }
    return $net
}

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 961 "ECO cell $name is not in the database"
    }
    return $inst
}

proc eco_make_net {name} {
    touch [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_make_cell {name master pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [net_of $net]
        touch [net_of $net]
    }
    lappend ::eco_cells $inst
}

# a new register is the scan twin of its synthesized flop. it takes the clock leaf and scan enable of a
# register of its unit and clock, and enters the scan chain just ahead of that register.
proc eco_make_register {name master data output sibling} {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        utl::error FLW 962 "ECO register $name has no scan twin for $master"
    }
    # the database keeps a bit index in a flat name escaped, as the netlist's registers are
    set db_name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $db_name]
    set next [inst_of $sibling]
    [$inst findITerm D] connect [net_of $data]
    [$inst findITerm QN] connect [net_of $output]
    [$inst findITerm CLK] connect [[$next findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    set chain [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $chain
    [$next findITerm SI] connect [net_of $output]
    foreach net [list [net_of $data] [net_of $output] $chain] {
        touch $net
    }
    set ::eco_sibling($db_name) $next
    lappend ::eco_cells $inst
}

proc eco_disconnect {name pin net} {
    set iterm [[inst_of $name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $net} {
        utl::error FLW 963 "ECO pin $name/$pin is on [[$iterm getNet] getName], not on $net"
    }
    $iterm disconnect
    touch [net_of $net]
}

proc eco_connect {name pin net} {
    [[inst_of $name] findITerm $pin] connect [net_of $net]
    touch [net_of $net]
}

# a grant net of the base takes the output of the revised grant's logic, so its loads keep their net
proc eco_take_driver {source target} {
    set source_net [net_of $source]
    set target_net [net_of $target]
    set drivers {}
    foreach iterm [$source_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] == 1 && [llength [$source_net getITerms]] == 1 && [llength [$source_net getBTerms]] == 0} {
        set driver [lindex $drivers 0]
        $driver disconnect
        $driver connect $target_net
        odb::dbNet_destroy $source_net
        dict unset ::eco_nets $source
    } else {
        foreach iterm [$target_net getITerms] {
            $iterm disconnect
            $iterm connect $source_net
        }
        touch $source_net
    }
    touch $target_net
}

# an interposed gate takes the net's driver on its input and drives the net, so the loads keep their net. the
# gate is placed at the driver.
proc eco_interpose {net ahead source} {
    set target [net_of $net]
    set source_net [net_of $source]
    set driver {}
    foreach iterm [$target getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set gate {}
    foreach iterm [$source_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate $iterm
        }
    }
    if {$driver eq "" || $gate eq ""} {
        utl::error FLW 966 "ECO interpose on $net found no driver"
    }
    $driver disconnect
    $driver connect [net_of $ahead]
    $gate disconnect
    $gate connect $target
    odb::dbNet_destroy $source_net
    dict unset ::eco_nets $source
    touch $target
    touch [net_of $ahead]
    set ::eco_anchor([[$gate getInst] getName]) [$driver getInst]
}

# a moved net's readers take the gate's output, except the gate itself
proc eco_move_loads {net source} {
    set old_net [net_of $net]
    set new_net [net_of $source]
    set gates {}
    foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend gates [$iterm getInst]
        }
    }
    if {[llength [$old_net getBTerms]] > 0} {
        utl::error FLW 965 "ECO net $net reaches a port, whose loads cannot move"
    }
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $gates [$iterm getInst]] < 0} {
            $iterm disconnect
            $iterm connect $new_net
        }
    }
    touch $old_net
    touch $new_net
}

proc eco_remove_cell {name} {
    set inst [inst_of $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

# places of the base's cells, to report any that the steps below move
set start_places [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}

# filler cells leave the rows to the new cells, and come back after routing
remove_fillers

source $::env(ECO_PATCH)

# register file pin edges
# the first gcell beside a register file's pin edge carries the pins' wires and the wires over the column, and
# the flow kept its cells to 30% there. the patch's cells would fill the room that this left, and the router
# then shorted on M6 beside u_retry_cw.u_sram_hi, so they are kept out of it.
set base_blockages [$block getBlockages]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        create_blockage -region [list $right $bottom [expr {$right + 1.5}] $top]
    } else {
        create_blockage -region [list [expr {$left - 1.5}] $bottom $left $top]
    }
}

# new cells start at the middle of the cells that they connect, in the order of the patch, which puts a
# cell's inputs ahead of it
foreach inst $::eco_cells {
    set boxes {}
    if {[info exists ::eco_sibling([$inst getName])]} {
        lappend boxes [$::eco_sibling([$inst getName]) getBBox]
    } elseif {[info exists ::eco_anchor([$inst getName])]} {
        lappend boxes [$::eco_anchor([$inst getName]) getBBox]
    } else {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [$other_inst isPlaced]} {
                    lappend boxes [$other_inst getBBox]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend boxes [$bterm getBBox]
            }
        }
    }
    if {[llength $boxes] == 0} {
        utl::error FLW 964 "ECO cell [$inst getName] connects to no placed cell or port"
    }
    set x 0
    set y 0
    foreach box $boxes {
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $inst setLocation [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]
    $inst setPlacementStatus PLACED
}

# only the new cells move: every other cell is locked around detailed placement
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# timing of the patch
# the patch's gates come from a synthesis that sized and buffered them for its own estimate, so they are sized
# and buffered again here at placement parasitics, with every cell of the base held as it is. the new paths
# between aclk and clk get their hold repair here too. a set-up margin of 10 ps left -0.1 ps after routing.
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set patch_names [dict create]
foreach inst $::eco_cells {
    dict set patch_names [$inst getName] 1
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $patch_names [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend held [$inst getName]
    }
}
set_dont_touch [get_cells $held]

# a hold margin above the base's own slack would buffer the base's scan paths, so hold is repaired to zero,
# except on paths from aclk to clk. those hold 20 ps more here, which the new path to the clk copy of T needs
# after routing (-2.3 ps at FF without it) and the base's such paths (+29 ps) already have.
repair_design -verbose
repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
set_clock_uncertainty -hold 48 -from [get_clocks aclk] -to [get_clocks clk]
repair_timing -hold -hold_margin 0 -verbose
set_clock_uncertainty -hold 28 -from [get_clocks aclk] -to [get_clocks clk]
unset_dont_touch [get_cells $held]

# cells that the repair added are placed with every other cell locked. the repair may have removed some of
# the patch's buffers.
set ::eco_cells [lmap name [dict keys $patch_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set inst
}]
set added_by_repair {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added_by_repair $inst
        lappend ::eco_cells $inst
        dict set patch_names [$inst getName] 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $patch_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts $report "repair added [llength $added_by_repair] cells"

set moved 0.0
foreach inst $::eco_cells {
    lassign [$inst getLocation] x y
    puts $report [format "cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# routing
# an incremental route of the patch's nets overflowed over the retry register files, where M6 is full, and the
# router ended with shorts there. the whole block is routed again instead, globally with the flow's settings and
# then in detail, which keeps the cells, the tree and the grid.
foreach name [dict keys $::eco_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    } elseif {$net ne "NULL"} {
        puts $report "net $name"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set_global_routing_layer_adjustment M6 0.0
global_route -congestion_iterations 30 -congestion_report_file $::env(ECO_OUT)/congestion.rpt -verbose

# the base's own cells in the strips are fixed, so the placement is checked once the strips are gone
foreach blockage [$block getBlockages] {
    if {[lsearch -exact $base_blockages $blockage] < 0} {
        odb::dbBlockage_destroy $blockage
    }
}
check_placement -verbose

# slew and load on the new routes
# the new routes lengthen a few of the base's nets beside the retry register files past the slew limit (six
# drivers in u_retry_cw over by up to 76 ps at SS after routing), so slew and load are repaired on the global
# routes as the flow repairs them
estimate_parasitics -global_routing
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -verbose

# timing on the new routes
# the patch's long cones, placed up to 14 um from where they were wanted, missed set-up by 10.5 ps after
# routing, so they are repaired once more on the global routes. the base's cells stay held: a repair that
# could touch them changed 5,477 cells and moved 3,671.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $patch_names [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend held [$inst getName]
    }
}
set_dont_touch [get_cells $held]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set_clock_uncertainty -hold 48 -from [get_clocks aclk] -to [get_clocks clk]
repair_timing -hold -hold_margin 0 -verbose
set_clock_uncertainty -hold 28 -from [get_clocks aclk] -to [get_clocks clk]
unset_dont_touch [get_cells $held]
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion_repair.rpt
puts $report "repair on the global routes changed [llength $changed] cells"
foreach inst $changed {
    puts $report "global-route repair [$inst getName] [[$inst getMaster] getName]"
}
# the router can stop with a few shorts beside the retry register files' pin edges, and a second call mends
# them from the routes that it left
for {set pass 1} {$pass <= 3} {incr pass} {
    detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1
    set drc_file [open $::env(ECO_OUT)/route_drc.rpt]
    set violations [regexp -all {violation type} [read $drc_file]]
    close $drc_file
    puts $report "router pass $pass: $violations violations"
    if {$violations == 0} {
        break
    }
}
check_antennas -report_file $::env(ECO_OUT)/antenna.rpt

# filler cells and supply pins of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        puts $report "moved $name"
    }
}
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START).sdc $::env(RESULTS_DIR)/5_route.sdc
