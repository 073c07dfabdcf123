# sign-off passes SIGNOFF_MODE (func or shift). without it the flow times the func clocks and leaves scan_en free,
# so that place and route also repairs the shift paths.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
    set clk_period 10000
    set aclk_period 10000
} else {
    set clk_period 1111
    set aclk_period 2222
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# the chip brings the rising edges of clk and aclk to the pins within 20 ps of each other in either direction, so
# paths between the two clocks carry those 20 ps on top of the uncertainty above
set_clock_uncertainty -setup 53 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 53 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks aclk] -to [get_clocks clk]

# mode
# scan_en selects shift or functional data at every scan flop and opens the clock gates, so each mode holds it.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    # the tester holds both resets inactive while it shifts
    set_case_analysis 1 [get_ports {rst_n aresetn}]
}

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {ring_cw_out_* ring_ccw_out_*}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register files have a typical view only, so their arcs carry twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl

# clk: ring ports
set outside_clk [at_mean_arrival clk]
set ring_inputs [get_ports {ring_cw_in_* ring_ccw_in_*}]
set ring_outputs [get_ports {ring_cw_out_* ring_ccw_out_*}]
set_input_delay {*}$outside_clk -max 600 $ring_inputs
set_input_delay {*}$outside_clk -min 0 $ring_inputs
set_output_delay {*}$outside_clk -max 600 $ring_outputs
set_output_delay {*}$outside_clk -min 0 $ring_outputs

# clk: slice ports
set slice_inputs [get_ports {slc_req_ready slc_rsp_ready slc_inj_valid slc_inj_flit* slc_trk_release}]
set slice_outputs [get_ports {slc_req_valid slc_req_data* slc_rsp_valid slc_rsp_data* slc_rsp_side* slc_inj_ready slc_inj_rsp_ready}]
set_input_delay {*}$outside_clk -max 390 $slice_inputs
set_input_delay {*}$outside_clk -min 0 $slice_inputs
set_output_delay {*}$outside_clk -max 390 $slice_outputs
set_output_delay {*}$outside_clk -min 0 $slice_outputs

# clk and aclk: scan ports
# the tester's scan interface takes 40% of the period on each side (4,000 ps at the 10 ns shift clock), which
# leaves 2,000 ps for the wires between the south edge and the first and last flop of a chain. chain 11 holds
# the aclk flops, so its ports are timed on aclk.
set outside_aclk [at_mean_arrival aclk]
set scan_clk_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$outside_clk -max [expr {0.4 * $clk_period}] $scan_clk_inputs
set_input_delay {*}$outside_clk -min 0 $scan_clk_inputs
set_output_delay {*}$outside_clk -max [expr {0.4 * $clk_period}] $scan_clk_outputs
set_output_delay {*}$outside_clk -min 0 $scan_clk_outputs
set_input_delay {*}$outside_aclk -max [expr {0.4 * $aclk_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$outside_aclk -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$outside_aclk -max [expr {0.4 * $aclk_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$outside_aclk -min 0 [get_ports {scan_out[11]}]

# aclk: AXI4-Lite port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$outside_aclk -max 890 $axi_inputs
set_input_delay {*}$outside_aclk -min 0 $axi_inputs
set_output_delay {*}$outside_aclk -max 890 $axi_outputs
set_output_delay {*}$outside_aclk -min 0 $axi_outputs

# resets and strap
# these inputs have no launching clock. they carry a delay of zero so that every input has one, and the exceptions
# below set their bounds.
set_input_delay 0 -clock clk [get_ports {rst_n tile_id*}]
set_input_delay 0 -clock aclk [get_ports aresetn]
# rst_n drives only the asynchronous set of the clk reset synchronizer. its release is resynchronized there, so the
# input gets a bound of one clk period in place of a recovery check against an unknown launch.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# the assertion of rst_n is asynchronous, and a control flop that takes its next value at the first edge in reset is
# reset at the next one, so no hold time applies to it
set_false_path -hold -from [get_ports rst_n]
# aresetn drives only the asynchronous set of the aclk reset synchronizer, whose output reaches the domain through
# two more flops, so the input is bounded by one aclk period
set_max_delay $aclk_period -ignore_clock_latency -from [get_ports aresetn]
# the assertion of aresetn is sampled by those flops, so no hold time applies to it
set_false_path -hold -from [get_ports aresetn]
# tile_id is strapped and static from power-up, so it has no launch clock and is only bounded by one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports tile_id*]
# tile_id never changes after power-up, so it has no hold time
set_false_path -hold -from [get_ports tile_id*]
