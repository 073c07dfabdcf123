source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_SDC)
set out $::env(REPORT_DIR)

# parasitics of the stage
# routed wires are extracted once and read for each corner, since a single read leaves the fast corner's hold a
# few picoseconds off.
set parasitics [expr {[info exists ::env(STAGE_PARASITICS)] ? $::env(STAGE_PARASITICS) : "placement"}]
switch $parasitics {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extraction {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $out/kratie_ni.spef
        foreach corner {slow fast} {
            read_spef -corner $corner $out/kratie_ni.spef
        }
    }
    spef {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(RESULTS_DIR)/$::env(STAGE_DB).spef
        }
    }
}

# the first level of an instance path, or "port".
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        return $unit
    }
    return port
}

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out/timing_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/timing_hold.txt
with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_wns -digits 1
    report_tns -digits 1
    report_wns -min -digits 1
    report_tns -min -digits 1
    report_design_area
    report_clock_skew -digits 1
}
set file [open $out/timing_summary.txt w]
puts $file $summary

# worst paths by the units they start and end in
set pairs [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1] {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    lassign [expr {[dict exists $pairs $key] ? [dict get $pairs $key] : {0 1e9}}] count worst
    dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
}
puts $file "\nthe 1000 worst endpoints of each clock, by the units where their worst paths start and end"
puts $file [format "%-36s %8s %10s" "start -> end" endpoints "worst ps"]
foreach entry [lsort -real -index {1 1} [lmap {key value} $pairs {list $key $value}]] {
    lassign $entry key value
    puts $file [format "%-36s %8d %10.1f" $key {*}$value]
}

# retry grant endpoints
# the retry grants are decided in cycle 1 and lower the free count for the arrivals after them, so every register
# that they reach must keep 150 ps.
source $::env(KRATIE_FLOW)/retry_grant.tcl
set endpoints [retry_grant_endpoints]
set reached [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -to $endpoints -group_path_count 20000 \
                  -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set name [regsub {\$_[A-Z0-9_]+_$} [regsub -all {\[\d+\]} [get_full_name [$end instance]] {[*]}] {}]
    set slack [get_property $path slack]
    lassign [expr {[dict exists $reached $name] ? [dict get $reached $name] : {0 1e9 {}}}] count worst start
    if {$slack < $worst} {
        set start [get_full_name [get_property $path startpoint]]
    }
    dict set reached $name [list [incr count] [expr {min($worst, $slack)}] $start]
}
puts $file "\n[llength $endpoints] endpoints of the retry grants, against 150 ps at the slow corner"
puts $file [format "%-56s %5s %9s  %s" "endpoint group" bits "slack ps" "worst path from"]
set below 0
foreach entry [lsort -real -index {1 1} [lmap {key value} $reached {list $key $value}]] {
    lassign $entry key value
    lassign $value count slack start
    puts $file [format "%-56s %5d %9.1f  %s%s" $key $count $slack $start [expr {$slack < 150 ? "  (below 150)" : ""}]]
    incr below [expr {$slack < 150}]
}
puts $file "[dict size $reached] endpoint groups, $below below 150 ps"

# clk and aclk
# paths between the two clocks carry the 20 ps that the pins may differ on top of the uncertainty
puts $file "\npaths between the clocks, setup at the slow corner and hold at the fast corner"
puts $file [format "%-14s %9s %9s  %s" "from -> to" "setup ps" "hold ps" "worst hold path"]
foreach {from to} {clk aclk aclk clk} {
    set setup [lindex [find_timing_paths -path_delay max -corner slow -from [get_clocks $from] -to [get_clocks $to]] 0]
    set hold [lindex [find_timing_paths -path_delay min -corner fast -from [get_clocks $from] -to [get_clocks $to]] 0]
    puts $file [format "%-14s %9.1f %9.1f  %s -> %s" "$from -> $to" [get_property $setup slack] [get_property $hold slack] \
        [get_full_name [get_property $hold startpoint]] [get_full_name [get_property $hold endpoint]]]
}
close $file
