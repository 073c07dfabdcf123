# setup repair before the clock tree
# the placed netlist repairs its late paths against ideal clocks, so that the tree starts from paths that meet.
# hold waits for the tree.
source $::env(KRATIE_FLOW)/retry_grant.tcl
estimate_parasitics -placement
hold_retry_grant_reserve
repair_timing_helper -setup
release_retry_grant_reserve
detailed_placement
estimate_parasitics -placement
