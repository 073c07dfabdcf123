source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

# patch procedures
# every signal net whose pins change loses its wires, so that the router connects it again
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

# clock nets of the base
# the nets marked CLOCK, the nets on a clock pin of a register, macro or clock gate, and every net above them
# through buffers, inverters and clock gates. their wires stay as the base has them (section routing).
proc clock_nets {} {
    set sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set sinks [get_full_name $pin] 1
    }
    set todo {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set clocked [expr {[$net getSigType] eq "CLOCK"}]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK" ||
                [dict exists $sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"])} {
                set clocked 1
            }
        }
        if {$clocked} {
            lappend todo $net
        }
    }
    set found [dict create]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inputs {}
            set clock_inputs {}
            set outputs 0
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                    if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
                        lappend clock_inputs $pin
                    }
                } elseif {[$pin isOutputSignal]} {
                    incr outputs
                }
            }
            foreach pin [expr {[llength $inputs] == 1 && $outputs == 1 ? $inputs : $clock_inputs}] {
                if {[$pin getNet] ne "NULL"} {
                    lappend todo [$pin getNet]
                }
            }
        }
    }
    return $found
}
set clock_nets [clock_nets]
puts $report "clock nets: [dict size $clock_nets]"

# places of the base's cells
# every base cell's place and orientation is compared with the routed base after each step, and the step and
# the count of moved cells go into the report
set start_places [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}

proc report_moves {step} {
    set moved {}
    dict for {name place} $::start_places {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            lappend moved $name
        }
    }
    puts $::report "step $step: [llength $moved] base cells moved"
    foreach name [lrange $moved 0 19] {
        puts $::report "  shifted $name"
    }
    return [llength $moved]
}

# filler cells leave the rows to the new cells, and come back after routing. the global router follows every
# change of the netlist from here on, so that only the changed nets are routed again.
remove_fillers
report_moves remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set_global_routing_layer_adjustment M6 0.0

# the changed nets are kept off M6 over the register files. the base's wires take every M6 track there that the
# straps leave, while the global router still counts room in each gcell, and on run 18's base the changed nets
# that crossed u_retry_cw.u_sram_hi on M6 left up to 114 shorts and spacing violations after a router call.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer M6 -adjustment 1.0
    }
}
global_route -start_incremental

# the kept nets of the retry grants are dont_touch, which refuses new pins, so their marks are lifted while the
# patch is applied
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets [$net getName]
        $net setDoNotTouch 0
    }
}
source $::env(ECO_PATCH)
foreach name $kept_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
report_moves patch

# register file pin edges
# the first gcell beside a register file's pin edge carries the pins' wires and the wires over the column, and
# the flow kept its cells to 30% there, so the patch's cells are kept out of it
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

# first places of the new cells
# each new cell goes to the middle of the placed cells that it connects to, leaving out clock, scan and scan
# enable pins, which would pull a new flop to the register whose clock leaf and chain it shares. a cell whose
# neighbours are all new waits for a later pass, and three more passes move each cell to the middle of its
# neighbours' new places. an interposed gate stays at the driver that it replaces. run 14 placed a flop at its
# chain neighbour, 30 um from the logic that it feeds, and the cells between followed it.
proc neighbour_boxes {inst} {
    set boxes {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL" ||
            [lsearch -exact {CLK SE SI} [[$iterm getMTerm] getName]] >= 0} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced] &&
                [lsearch -exact {CLK SE SI} [[$other getMTerm] getName]] < 0} {
                lappend boxes [$other_inst getBBox]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
    }
    return $boxes
}

proc place_at_middle {inst boxes} {
    set x 0
    set y 0
    foreach box $boxes {
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $inst setLocation [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]
    $inst setPlacementStatus PLACED
}

set waiting {}
foreach inst $::eco_cells {
    if {[info exists ::eco_anchor([$inst getName])]} {
        place_at_middle $inst [list [$::eco_anchor([$inst getName]) getBBox]]
    } else {
        lappend waiting $inst
    }
}
for {set pass 1} {[llength $waiting] > 0 && $pass <= 20} {incr pass} {
    set still {}
    foreach inst $waiting {
        set boxes [neighbour_boxes $inst]
        if {[llength $boxes] == 0} {
            lappend still $inst
        } else {
            place_at_middle $inst $boxes
        }
    }
    set waiting $still
}
if {[llength $waiting] > 0} {
    utl::error FLW 964 "ECO cell [[lindex $waiting 0] getName] connects to no placed cell or port"
}
for {set pass 1} {$pass <= 3} {incr pass} {
    foreach inst $::eco_cells {
        if {![info exists ::eco_anchor([$inst getName])]} {
            place_at_middle $inst [neighbour_boxes $inst]
        }
    }
}

# clock leaves of the new registers
# a new register first takes the clock leaf of its scan sibling, which can stand far from the logic where the
# register is placed: run 16 put the clk copy of T 94 um from every other sink of its leaf, and its clock slew
# reached 62.6 ps against 60 at TT. once placed, each new register takes the leaf of the same clock source and
# polarity (the port or clock gate above the tree's buffers and inverters) whose nearest register stands
# closest to it, fewer loads first on a tie. the scan chain stays with the sibling.
proc clock_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inverted]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            utl::error FLW 966 "clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master kind]} {
            return [list cell [$driver getName] $inverted]
        }
        if {[string match *INV $kind]} {
            set inverted [expr {!$inverted}]
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            utl::error FLW 967 "clock buffer [$driver getName] has no input net"
        }
        set net $input
    }
    utl::error FLW 968 "clock net [$net getName] has no source within 64 stages"
}

proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![dict exists $::patch_names [$inst getName]]} {
            lappend sinks $inst
        }
    }
    return $sinks
}

set patch_names [dict create]
foreach inst $::eco_cells {
    dict set patch_names [$inst getName] 1
}
set leaves {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [leaf_sinks $net]] > 0} {
        lappend leaves $net
    }
}
set leaf_source [dict create]
foreach net $leaves {
    dict set leaf_source [$net getName] [clock_source $net]
}
foreach inst $::eco_cells {
    if {![info exists ::eco_sibling([$inst getName])]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set first [$clock_pin getNet]
    set source [clock_source $first]
    lassign [$inst getLocation] x y
    set best {}
    foreach net $leaves {
        if {[dict get $leaf_source [$net getName]] ne $source} {
            continue
        }
        set sinks [leaf_sinks $net]
        set nearest {}
        foreach sink $sinks {
            lassign [$sink getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set key [list $nearest [llength $sinks] [$net getName]]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
            ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
            set best $key
        }
    }
    if {$best eq ""} {
        utl::error FLW 969 "no clock leaf of source $source for [$inst getName]"
    }
    set chosen [$block findNet [lindex $best 2]]
    if {$chosen ne $first} {
        $clock_pin disconnect
        $clock_pin connect $chosen
        touch $first
        touch $chosen
    }
    puts $report [format "clock leaf of %s: %s, nearest register %.2f um, %d registers (was %s)" \
        [$inst getName] [$chosen getName] [ord::dbu_to_microns [lindex $best 0]] [lindex $best 1] \
        [$first getName]]
}

# every base cell is locked, whatever its status, while the new cells are placed
proc fix_base {} {
    set ::base_status [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::patch_names [$inst getName]] && [$inst isPlaced]} {
            dict set ::base_status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
}
proc release_base {} {
    dict for {name status} $::base_status {
        [[ord::get_db_block] findInst $name] setPlacementStatus $status
    }
}
fix_base
detailed_placement
release_base
report_moves detailed_placement

# timing of the patch
# only the patch's own cells and nets are sized and buffered. every base cell and every net that the patch did
# not create is held, and no repair moves cells. set-up aims 40 ps beyond zero on the placement's estimate,
# since a 25 ps aim left the flag F >= 7 at +1.4 ps after routing. the new paths between aclk and clk get 20 ps
# of hold more, which the new path to the clk copy of T needs after routing.
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $patch_names [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![string match eco_net_* [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# slew of base nets that the patch loads
# base cells keep their size, so a weak base driver that the patch gives more loads can break the slew limit:
# an INVxp33 in u_csr with four new loads reached 0.41 ns at SS against 0.32. the patch's loads on such a net
# take a buffer of their own.
report_check_types -max_slew -violators > $::env(ECO_OUT)/slew_taps.rpt
set tapped [dict create]
set slew_file [open $::env(ECO_OUT)/slew_taps.rpt]
foreach line [split [read $slew_file] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
        continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && ![string match eco_net_* [$net getName]]} {
        dict set tapped [$net getName] $net
    }
}
close $slew_file
set taps 0
dict for {name net} $tapped {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $patch_names [[$iterm getInst] getName]]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    # the buffer stands at the net's driver, so that the base net gains no wire
    set location {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location $location -buffer_name eco_tap \
        -net_name eco_tap_net
    $net setDoNotTouch $kept
    incr taps
    puts $report "slew tap on $name for [llength $loads] patch loads"
}

# the repairs place the cells that they add or resize themselves, and push unlocked neighbours aside to make
# room, dont_touch or not: run 14's repairs on the global routes moved 1,977 base cells so. every base cell is
# locked through them.
fix_base
repair_design -verbose

# hold delay cells
# the new paths from aclk to the clk copy of T need about 150 ps of hold delay at FF, because the aclk tree is
# 200 ps shorter than the clk tree there, and chains of buffers took 24 cells for it. the kit's delay cells,
# which the flow bars to ease routing, take their place in the patch's hold repair alone. it runs ahead of the
# set-up repair, which otherwise mends those misses with plain buffers first.
set_dont_use [get_lib_cells */BUF*]
unset_dont_use [get_lib_cells */HB*]
set_clock_uncertainty -hold 48 -from [get_clocks aclk] -to [get_clocks clk]
repair_timing -hold -hold_margin 0 -verbose
set_clock_uncertainty -hold 28 -from [get_clocks aclk] -to [get_clocks clk]
unset_dont_use [get_lib_cells */BUF*]
set_dont_use $::env(DONT_USE_CELLS)

# set-up after the delay cells, which sit on some long paths too. the hold repair kept 20 ps more than the
# uncertainty from aclk to clk, so that this repair finds no hold miss to mend with plain buffers.
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
release_base
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
report_moves repair

# cells that the repair added are placed with every base cell fixed
set added_by_repair 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added_by_repair
        dict set patch_names [$inst getName] 1
    }
}
fix_base
detailed_placement
release_base
report_moves repair_placement
puts $report "repair added $added_by_repair cells"
set ::eco_cells {}
foreach name [dict keys $patch_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    lappend ::eco_cells $inst
    lassign [$inst getLocation] x y
    puts $report [format "cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# routing
# the signal nets whose pins changed lose their wires, and only they are routed again, globally and in detail.
# clock nets keep their wires and are fixed through every router call, so that the router neither moves nor
# routes them. the new registers' clock pins stay off their leaves until the other nets are routed, because an
# incremental global route of a leaf whose pins changed takes parts of its wires off, and the detailed router
# then routes the leaf anew.
foreach blockage [$block getBlockages] {
    if {[lsearch -exact $base_blockages $blockage] < 0} {
        odb::dbBlockage_destroy $blockage
    }
}
foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set rerouted 0
foreach name [dict keys $::eco_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $clock_nets $name]} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    } elseif {![$net isSpecial]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
        puts $report "net $name"
    }
}
puts $report "nets routed again: $rerouted"

set leaf_pins {}
foreach inst $::eco_cells {
    if {[info exists ::eco_sibling([$inst getName])]} {
        set pin [$inst findITerm CLK]
        lappend leaf_pins $pin [$pin getNet]
        $pin disconnect
    }
}
proc set_clock_wires {type} {
    dict for {name net} $::clock_nets {
        if {[$net getWire] ne "NULL"} {
            $net setWireType $type
        }
    }
}
set_clock_wires FIXED

global_route -end_incremental -congestion_report_file $::env(ECO_OUT)/congestion.rpt
report_moves global_route
check_placement -verbose

# up to three router calls, each going on from the wires that the last left
proc route_calls {step} {
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -droute_end_iter 64 -verbose 1
        set drc_file [open $::env(ECO_OUT)/route_drc.rpt]
        set violations [regexp -all {violation type} [read $drc_file]]
        close $drc_file
        puts $::report "$step, router call $call: $violations violations"
        if {$violations == 0} {
            return
        }
    }
    utl::error FLW 975 "ECO routing of $step left $violations violations, listed in $::env(ECO_OUT)/route_drc.rpt"
}
route_calls "changed nets"

# clock pins of the new registers
# each leaf that gains a register is routed on from its own wires, with every other clock net still fixed
set leaves [dict create]
foreach {pin net} $leaf_pins {
    $pin connect $net
    dict set leaves [$net getName] $net
}
dict for {name net} $leaves {
    $net setWireType ROUTED
    puts $report "clock leaf $name gains [llength [lsearch -all -exact $leaf_pins $net]] registers"
}
route_calls "new clock pins"
set_clock_wires ROUTED
report_moves detailed_route
check_antennas -report_file $::env(ECO_OUT)/antenna.rpt

# filler cells and supply pins of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_moves final
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        puts $report "moved $name"
    }
}
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START).sdc $::env(RESULTS_DIR)/5_route.sdc
