source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

# repair on the routed wires
# the last setup and hold misses are repaired on extracted parasitics, so that a rebuild does not close by
# chance. setup aims 20 ps and hold 10 ps beyond zero, the retry grants keep their 150 ps reserve, and every
# round is routed, extracted again and taken back if it loses.
source $::env(KRATIE_FLOW)/retry_grant.tcl
hold_retry_grant_reserve

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_routed_timing -setup_margin 20 -hold_margin 10 -skip_layers \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -droute_end_iter 64]
release_retry_grant_reserve

# what the repair changed
set report [open $::env(REPORT_DIR)/route_repair.txt w]
set added 0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        puts $report "added $name $master"
        incr added
    } elseif {[dict get $masters $name] ne $master} {
        puts $report "resized $name [dict get $masters $name] $master"
        incr resized
    }
}
set removed [expr {[dict size $masters] + $added - [llength [[ord::get_db_block] getInsts]]}]
puts $report "added $added, resized $resized, removed $removed"
close $report
utl::info FLW 980 "Routed repair added $added cells, resized $resized and removed $removed."

write_db $::env(RESULTS_DIR)/5_2_route.odb
