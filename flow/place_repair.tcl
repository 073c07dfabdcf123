# setup repair before the clock tree
# the placed netlist repairs its late paths against ideal clocks, so that the tree starts from paths that meet.
# hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
