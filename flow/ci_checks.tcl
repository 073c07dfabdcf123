source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_SDC)
set block [ord::get_db_block]
set failures {}
set report [open $::env(REPORT_DIR)/ci_checks.txt w]

proc fail {text} {
    upvar failures failures report report
    lappend failures $text
    puts $report "FAIL $text"
}

# constraints that match nothing
# the flow keeps a canonical copy of the constraints, so the project's file is read again to see its own names.
with_output_to_variable messages {
    read_sdc $::env(KRATIE_SDC)
}
foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        fail "constraints: $line"
    }
}

# unconstrained endpoints, inputs and outputs without delays, unclocked registers
with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks
}
puts $report $messages
foreach line [split $messages "\n"] {
    if {[string match "Warning: There *" $line]} {
        fail "check_setup: $line"
    }
}

# macros
# each is fixed inside the core, on the manufacturing grid and the site and row grid, and overlaps no other.
set core [$block getCoreArea]
set grid [ord::microns_to_dbu 0.001]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        fail "macro $name is off the site and row grid"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fail "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $report "[llength $boxes] macros checked"

# supplies
# every supply pin of every instance is on its net, and each net's grid is one connected piece that reaches
# every macro.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supply net $net: $message"
    }
}

puts $report [expr {[llength $failures] ? "[llength $failures] failures" : "all checks pass"}]
close $report
if {[llength $failures]} {
    utl::error FLW 920 "[llength $failures] flow checks failed, first: [lindex $failures 0]"
}
