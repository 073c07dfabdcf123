set folder $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set modes $::env(HANDOFF_MODES)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# the first path's end point arrival, or its slack
proc first_path {corner side property args} {
    set path [lindex [find_timing_paths {*}$args -path_delay $side -corner $corner] 0]
    if {$path eq ""} {
        fail "$corner: no $side path $args"
        return 0.0
    }
    if {$property eq "arrival"} {
        return [get_property [lindex [get_property $path points] end] arrival]
    }
    get_property $path $property
}

proc finish {} {
    puts "lef and liberty: [expr {$::failures ? "FAIL ($::failures)" : "PASS"}]"
    exit [expr {$::failures > 0}]
}

set files {kratie_ni.gds kratie_ni.v kratie_ni_power.v kratie_ni.def kratie_ni.lef}
foreach mode $modes {
    lappend files kratie_ni_$mode.sdc
}
foreach corner $corners {
    lappend files kratie_ni_$corner.lib kratie_ni_$corner.spef
}
foreach name $files {
    if {![file exists $folder/$name] || [file size $folder/$name] == 0} {
        fail "$name is missing or empty"
    }
}
if {$failures} {
    finish
}

# ports of the block
set ports [dict create]
set def [open $folder/kratie_ni.def]
while {[gets $def line] >= 0 && ![string match "PINS *" $line]} {}
while {[gets $def line] >= 0 && $line ne "END PINS"} {
    if {[regexp {^\s+- (\S+) \+ NET} $line -> name]} {
        dict set ports $name 1
    }
}
close $def
puts "def: [dict size $ports] ports"

# abstract
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $folder/kratie_ni.lef} message]} {
    fail "kratie_ni.lef does not read: $message"
}
set master [[ord::get_db] findMaster kratie_ni]
if {$master eq "NULL"} {
    fail "kratie_ni.lef has no macro kratie_ni"
    finish
}
set pins [dict create]
set signals [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set pins $name 1
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        puts "lef: supply pin $name ([$mterm getSigType]) on [lsort -unique $layers]"
        if {[lsort -unique $layers] ne "M9"} {
            fail "supply pin $name is on [lsort -unique $layers], not on M9 alone"
        }
    } else {
        dict set signals $name 1
    }
}
puts "lef: [dict size $pins] pins ([dict size $signals] signal), block\
    [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
set missing [lsort [lmap name [dict keys $ports] {if {[dict exists $pins $name]} continue; set name}]]
if {[llength $missing]} {
    fail "[llength $missing] ports of the DEF are missing from the LEF, first [lrange $missing 0 4]"
}
set extra [lsort [lmap name [dict keys $pins] {if {[dict exists $ports $name]} continue; set name}]]
if {[llength $extra]} {
    fail "[llength $extra] pins of the LEF are not in the DEF, first [lrange $extra 0 4]"
}

# timing views, all corners in one session as the top reads them
define_corners {*}$corners
foreach corner $corners {
    set library kratie_ni_$corner
    if {[catch {read_liberty -corner $corner $folder/$library.lib} message]} {
        fail "$library.lib does not read: $message"
        continue
    }
    set cell [get_lib_cells -quiet $library/kratie_ni]
    if {$cell eq ""} {
        fail "$library.lib has no cell kratie_ni"
        continue
    }
    set bits 0
    foreach port [get_lib_pins $library/kratie_ni/*] {
        if {![$port is_bus] && ![dict exists $signals [get_name $port]]} {
            fail "$library.lib has port [get_name $port], which the LEF lacks"
        }
        incr bits [expr {![$port is_bus]}]
    }
    puts "lib: $library, [get_property $cell area] um2, $bits port bits"
    if {$bits != [dict size $signals]} {
        fail "$library.lib has $bits port bits, the LEF [dict size $signals] signal pins"
    }
}
if {$failures} {
    finish
}

# the block in a test top, with ideal inputs and no load
set wrapper [file tempfile netlist handoff_top.v]
puts $wrapper "module handoff_top (clk, aclk, ring_cw_in_valid, ring_cw_out_valid, s_axi_rvalid);
  input clk, aclk, ring_cw_in_valid;
  output ring_cw_out_valid, s_axi_rvalid;
  kratie_ni block (.clk(clk), .aclk(aclk), .ring_cw_in_valid(ring_cw_in_valid),
    .ring_cw_out_valid(ring_cw_out_valid), .s_axi_rvalid(s_axi_rvalid));
endmodule"
close $wrapper
read_verilog $netlist
file delete $netlist
link_design handoff_top
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name aclk -period 2222 [get_ports aclk]
# the clocks must be propagated: with ideal ones, the block's tree delay from the first library read is taken off
# every corner's arcs
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports ring_cw_in_valid]
set_output_delay 0 -clock clk [get_ports ring_cw_out_valid]
set_output_delay 0 -clock aclk [get_ports s_axi_rvalid]

# clock to output and the input checks
# each corner's late clock-to-output must lie below the early one of the slower corner before it, which a fast
# view that carries the slow clock-to-output does not
puts [format "%-5s %24s %24s %22s" corner "clk->ring_cw_out_valid" "aclk->s_axi_rvalid" "ring_cw_in_valid"]
puts [format "%-5s %11s %12s %11s %12s %10s %11s" "" "early ps" "late ps" "early ps" "late ps" "setup ps" "hold ps"]
set previous ""
foreach corner $corners {
    set row {}
    foreach port {ring_cw_out_valid s_axi_rvalid} {
        foreach side {min max} {
            dict set times $corner $port $side [first_path $corner $side arrival -to [get_ports $port]]
            lappend row [dict get $times $corner $port $side]
        }
    }
    lappend row [expr {1111 - [first_path $corner max slack -from [get_ports ring_cw_in_valid]]}]
    lappend row [expr {-[first_path $corner min slack -from [get_ports ring_cw_in_valid]]}]
    puts [format "%-5s %11.1f %12.1f %11.1f %12.1f %10.1f %11.1f" $corner {*}$row]
    foreach port {ring_cw_out_valid s_axi_rvalid} {
        set late [dict get $times $corner $port max]
        set early [expr {$previous eq "" ? "" : [dict get $times $previous $port min]}]
        if {$late <= 0} {
            fail [format "%s: clock to %s is %.1f ps" $corner $port $late]
        } elseif {$early ne "" && $late >= $early} {
            fail [format "%s: clock to %s late %.1f ps, not below %s early %.1f ps" $corner $port $late $previous $early]
        }
    }
    set previous $corner
}

finish
