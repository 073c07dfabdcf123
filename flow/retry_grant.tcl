# endpoints that the retry grants reach
# synthesis lists them from the text before it shares the grants' logic. a register keeps its name but may take
# another mapping suffix ($_DFF_P_ in the list, $_DFFE_PP_ once an enable is folded in), so the registers are
# matched without it. the list follows the grants through clock gates to the clock pins of the registers behind
# them, which are no endpoints. the listed pin of a gate's own module stands for the gate's enable instead, which
# has a setup check of its own. other module pins have no cell behind them in the flat netlist.
proc retry_grant_endpoints {} {
    set listed [open $::env(RETRY_GRANT_ENDPOINTS)]
    set names [split [string trim [read $listed]] "\n"]
    close $listed

    set registers [dict create]
    foreach cell [all_registers -edge_triggered] {
        dict lappend registers [regsub {\$_[A-Z0-9_]+_$} [get_full_name $cell] {}] $cell
    }
    set gates [dict create]
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set name [get_full_name $cell]
        dict lappend gates [string range $name 0 [expr {[string last . $name] - 1}]] $cell
    }

    set pins {}
    foreach name $names {
        lassign [split $name /] owner pin
        if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $owner -> base] && [dict exists $registers $base]} {
            foreach cell [dict get $registers $base] {
                foreach found [get_pins -of_objects $cell -filter "name == $pin"] {
                    if {![get_property $found is_clock]} {
                        lappend pins $found
                    }
                }
            }
        } elseif {[dict exists $gates $owner]} {
            foreach cell [dict get $gates $owner] {
                lappend pins {*}[get_pins -of_objects $cell -filter "name == ENA"]
            }
        } else {
            lappend pins {*}[get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
    }
    return [lsort -unique $pins]
}

# the reserve is held in the repairs as a path delay of one clk period less 150 ps, which keeps the clock
# latencies, uncertainty and setup time of the real check. it is taken off again before the stage writes its
# constraints, so the reports and later stages time the project's own.
proc hold_retry_grant_reserve {} {
    set ::retry_grant_ends [retry_grant_endpoints]
    set_max_delay [expr {[get_property [get_clocks clk] period] - 150}] -to $::retry_grant_ends
    utl::info FLW 950 "Held a setup reserve of 150 ps on [llength $::retry_grant_ends] retry grant endpoints."
}

proc release_retry_grant_reserve {} {
    unset_path_exceptions -to $::retry_grant_ends
}
