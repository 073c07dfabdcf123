set folder $::env(HANDOFF_DIR)
set netlist $::env(HANDOFF_NETLIST)
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set label [file tail $netlist][expr {$mode eq "" ? "" : " in mode $mode"}]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc finish {} {
    puts "$::label: [expr {$::failures ? "FAIL ($::failures)" : "PASS"}]"
    exit [expr {$::failures > 0}]
}

# runs one step and fails on its error and on any warning or error that it logs, but those of the ids given
proc strictly {step script {allowed {}}} {
    utl::redirectStringBegin
    set failed [catch {uplevel #0 $script} message]
    set log [utl::redirectStringEnd]
    set warnings {}
    foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $log] {
        if {![regexp {^\[\w+ (\S+)\]} $line -> id] || $id ni $allowed} {
            lappend warnings $line
        }
    }
    foreach warning [lrange $warnings 0 4] {
        fail "$step: $warning"
    }
    if {[llength $warnings] > 5} {
        fail "$step: [expr {[llength $warnings] - 5}] more warnings"
    }
    if {$failed} {
        fail "$step: $message"
    }
    return [expr {!$failed}]
}

foreach path $::env(HANDOFF_LEFS) {
    read_lef $path
}

# cells and ports of the DEF
set placed [dict create]
set ports {}
set section ""
set def [open $folder/kratie_ni.def]
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set section components
    } elseif {[string match "PINS *" $line]} {
        set section pins
    } elseif {[string match "END *" $line]} {
        set section ""
    } elseif {$section eq "components" && [regexp {^\s*- \S+ (\S+)} $line -> master]} {
        dict incr placed $master
    } elseif {$section eq "pins" && [regexp {^\s*- (\S+) \+ NET .*\+ USE (\S+)} $line -> name use]} {
        if {$use ni {POWER GROUND}} {
            lappend ports $name
        }
    }
}
close $def

# fillers and taps have no signal pins and are left out of both netlists
set expected [dict create]
dict for {name count} $placed {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        fail "the DEF places $name, which no LEF holds"
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set expected $name $count
            break
        }
    }
}

# libraries of each corner, for the parasitics and the constraints
# the netlist with supply pins is read with the LEFs alone, because the register files' Liberty views have no
# supply pins. every cell then lacks a library, which is the one warning allowed.
set allowed {ORD-2011}
if {$mode ne ""} {
    set allowed {}
    define_corners {*}$corners
    foreach corner $corners {
        foreach path $::env(HANDOFF_LIBS_$corner) {
            read_liberty -corner $corner $path
        }
    }
}

# netlist
if {![strictly "read_verilog [file tail $netlist]" [list read_verilog $netlist]] ||
        ![strictly "link_design kratie_ni" {link_design kratie_ni} $allowed]} {
    finish
}
set block [ord::get_db_block]
set linked [dict create]
foreach inst [$block getInsts] {
    dict incr linked [[$inst getMaster] getName]
}
puts "netlist: $label, [dict size $linked] kinds of cell, [tcl::mathop::+ {*}[dict values $linked]] instances, DEF\
    [tcl::mathop::+ {*}[dict values $expected]] with signal pins"
set differ [lsort [lmap name [lsort -unique [concat [dict keys $linked] [dict keys $expected]]] {
    if {[dict exists $linked $name] && [dict exists $expected $name] &&
        [dict get $linked $name] == [dict get $expected $name]} continue
    set name
}]]
foreach name [lrange $differ 0 4] {
    fail "$name: [expr {[dict exists $linked $name] ? [dict get $linked $name] : 0}] instances in the netlist,\
        [expr {[dict exists $expected $name] ? [dict get $expected $name] : 0}] in the DEF"
}
if {[llength $differ] > 5} {
    fail "[expr {[llength $differ] - 5}] more kinds of cell differ from the DEF"
}

set names [lmap bterm [$block getBTerms] {$bterm getName}]
set supplies [lsearch -all -inline -regexp $names {^(VDD|VSS)$}]
set missing [lmap name $ports {if {$name in $names} continue; set name}]
set extra [lmap name $names {if {$name in $ports || $name in $supplies} continue; set name}]
puts "netlist: $label, [llength $names] ports, supply ports [expr {[llength $supplies] ? $supplies : "none"}]"
if {[llength $missing]} {
    fail "[llength $missing] ports of the DEF are missing, first [lrange $missing 0 4]"
}
if {[llength $extra]} {
    fail "[llength $extra] ports are not in the DEF, first [lrange $extra 0 4]"
}

# supply pins
if {$mode eq ""} {
    if {[lsort $supplies] ne {VDD VSS}} {
        fail "the supply ports are [expr {[llength $supplies] ? $supplies : "none"}], not VDD and VSS"
    }
    set joined 0
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [dict get {POWER VDD GROUND VSS} $type]
            if {$net ne "NULL" && [$net getName] eq $want} {
                incr joined
            } else {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts "netlist: $label, $joined supply pins on VDD and VSS, [llength $loose] elsewhere or open"
    if {!$joined || [llength $loose]} {
        fail "[llength $loose] supply pins are not on VDD or VSS, first [lrange $loose 0 4]"
    }
    finish
}

# parasitics
foreach corner $corners {
    set spef $folder/kratie_ni_$corner.spef
    if {![strictly "read_spef [file tail $spef]" [list read_spef -name $corner -corner $corner $spef]]} continue
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
        fail "[file tail $spef]: no annotation report"
        continue
    }
    # a driver whose net has no load, such as a full adder's unused carry, has no wire to annotate
    set open {}
    foreach {match name} [regexp -all -inline -line {^ (\S+)$} $report] {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                [llength [get_ports -quiet -of_objects $net]]} {
            lappend open $name
        }
    }
    puts "spef: [file tail $spef], $count unannotated drivers, [llength $open] of them with loads"
    if {[llength $open]} {
        fail "[file tail $spef] leaves [llength $open] loaded nets without parasitics, first [lrange $open 0 4]"
    }
}

# constraints of the mode
set sdc $folder/kratie_ni_$mode.sdc
if {![strictly "read_sdc [file tail $sdc]" [list read_sdc $sdc]]} {
    finish
}
set periods [dict get {func {clk 1111 aclk 2222} shift {clk 10000 aclk 10000}} $mode]
dict for {name period} $periods {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        fail "[file tail $sdc] has no clock $name"
    } elseif {abs([get_property $clock period] - $period) > 0.5} {
        fail "[file tail $sdc]: clock $name has a period of [get_property $clock period] ps, not $period"
    }
}
set scan_enable [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
puts "sdc: [file tail $sdc], clocks [lmap clock [all_clocks] {list [get_name $clock] [get_property $clock period]}],\
    scan_en $scan_enable"
if {$scan_enable ne [dict get {func 0 shift 1} $mode]} {
    fail "[file tail $sdc] holds scan_en at $scan_enable"
}

finish
