export DESIGN_NAME = kratie_ni
export DESIGN_NICKNAME = kratie_ni
export PLATFORM = asap7

KRATIE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export KRATIE_FLOW = $(KRATIE_HOME)/flow
export KRATIE_SDC = $(KRATIE_HOME)/constraints/kratie_ni.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SDC_FILE = $(KRATIE_SDC)
export VERILOG_FILES = $(KRATIE_HOME)/rtl/kratie_ni.v

# floorplan
# the outline is frozen at that of run 13, a core of 3240 sites by 432 rows with 0.54 um (two rows) to the die
# edge for the pins, and the patch room and keep-outs are placed in it by fixed numbers
export DIE_AREA = 0 0 176.040 117.720
export CORE_AREA = 0.540 0.540 175.500 117.180
export FOOTPRINT_TCL = $(KRATIE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(KRATIE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(KRATIE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(KRATIE_FLOW)/keepouts.tcl
export TAPCELL_TCL = $(KRATIE_FLOW)/tapcell.tcl
export PDN_TCL = $(KRATIE_FLOW)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(KRATIE_FLOW)/ring_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(KRATIE_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(KRATIE_FLOW)/release_room.tcl
export POST_DETAIL_PLACE_TCL = $(KRATIE_FLOW)/place_repair.tcl
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1

# clock tree
# the port delays follow the tree, so timing is repaired in the hook that reads the constraints again. hold is
# repaired at the fast corner with a margin for extraction.
export PRE_CTS_TCL = $(KRATIE_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(KRATIE_FLOW)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(KRATIE_FLOW)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(KRATIE_FLOW)/grt_finish.tcl
export POST_DETAIL_ROUTE_TCL = $(KRATIE_FLOW)/drt_finish.tcl

# fill and final report
# decap cells placed after detailed routing can break spacing to the wires, so only filler cells fill the rows.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export PRE_FINAL_REPORT_TCL = $(KRATIE_FLOW)/final_resistance.tcl

# retry grant endpoints, for the repairs and the reports
export RETRY_GRANT_ENDPOINTS = $(KRATIE_HOME)/build/flow/synth/retry_grant_endpoints.txt
