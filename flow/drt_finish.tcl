# further router calls
# the router can stop with shorts over the register files beside their pin edges, where M6 and M7 cross the
# columns, and a further call goes on from the wires that it left. up to three more calls are made.
for {set call 2} {$call <= 4} {incr call} {
    set drc_file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    set violations [regexp -all {violation type} [read $drc_file]]
    close $drc_file
    utl::info FLW 990 "Router call [expr {$call - 1}] left $violations violations."
    if {$violations == 0} {
        break
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}
