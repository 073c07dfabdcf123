CHECK_DIR := build/checks
CHECK_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef $(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 4

# the latest layout, and the latest one with a clock tree
CHECK_LAYOUT ?= $(firstword $(wildcard $(foreach stage,final route cts place place_gp,build/flow/$(stage)/kratie_ni.def)))
CHECK_TREE ?= $(firstword $(wildcard $(foreach stage,final route cts,build/flow/$(stage)/kratie_ni.def)))
CHECK_FLOORPLAN ?= build/flow/floorplan/kratie_ni.def
CHECK_SYNTH ?= build/flow/synth/kratie_ni.v

.PHONY: check-scan check-slvt check-utilization check-skew check-handoff check-reset-paths

# cell models for the scan simulation
# verilator updates the outputs of the kit's flop primitives at once, so a flop in a chain can take its
# neighbour's new value. the cells are built from the kit's Liberty functions instead, which leave the clock gate out.
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_NETLIST ?= $(CHECK_LAYOUT)
SCAN_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
	$(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))

$(CHECK_DIR)/cells/asap7_cells.v:
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p '$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

check-scan: $(CHECK_DIR)/cells/asap7_cells.v
	@test -f "$(SCAN_NETLIST)" || { echo "FAIL no layout or netlist to simulate"; exit 1; }
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	set -o pipefail; PLATFORM_DIR=$(CHECK_PLATFORM) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_OUT=$(SCAN_DIR) \
		$(CHECK_OPENROAD) scripts/scan_chains.tcl 2>&1 | grep -v '^\[\(INFO ODB\|WARNING ORD-2011\)' | tee $(SCAN_DIR)/chains.log
	timeout 900 verilator --binary --timing -j 4 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
		--top-module scan_shift_tb -Mdir $(SCAN_DIR)/obj tests/scan_shift_tb.sv $(SCAN_DIR)/kratie_ni.v $< \
		tb/models/icg_cell.v tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v \
		> $(SCAN_DIR)/build.log 2>&1 || { tail -20 $(SCAN_DIR)/build.log; exit 1; }
	set -o pipefail; timeout 300 $(SCAN_DIR)/obj/Vscan_shift_tb +chains=$(SCAN_DIR)/chains.txt \
		+verilator+rand+reset+2 +verilator+seed+1 2>&1 | grep -v '^- ' | tee $(SCAN_DIR)/shift.log
	@tail -1 $(SCAN_DIR)/shift.log | grep -qx 'SCAN PASS'

check-slvt:
	@test -f "$(CHECK_LAYOUT)" || { echo "FAIL no layout"; exit 1; }
	mkdir -p $(CHECK_DIR)/slvt
	set -o pipefail; python3 scripts/check_slvt.py $(CHECK_LAYOUT) | tee $(CHECK_DIR)/slvt/report.txt

UTILIZATION_SYNTH ?= $(CHECK_SYNTH)
UTILIZATION_ARGS ?=

check-utilization:
	@test -f "$(CHECK_LAYOUT)" || { echo "FAIL no layout"; exit 1; }
	mkdir -p $(CHECK_DIR)/utilization
	set -o pipefail; python3 scripts/check_utilization.py --synth $(UTILIZATION_SYNTH) $(UTILIZATION_ARGS) \
		--floorplan $(CHECK_FLOORPLAN) --placed $(CHECK_LAYOUT) $(addprefix --lef ,$(CHECK_LEFS)) \
		| tee $(CHECK_DIR)/utilization/report.txt

# the asynchronously asserted reset of the aclk domain may reach no data input but that of its first re-timing
# flop. the clk domain's reset is listed for comparison and not judged.
check-reset-paths:
	@test -f "$(CHECK_SYNTH)" || { echo "FAIL no netlist $(CHECK_SYNTH)"; exit 1; }
	mkdir -p $(CHECK_DIR)/reset_paths
	set -o pipefail; python3 scripts/check_reset_paths.py $(CHECK_SYNTH) --reset aresetn --note rst_n \
		$(addprefix --lib ,$(call corner_libs,SS)) | tee $(CHECK_DIR)/reset_paths/report.txt

# port registers against their clock's mean arrival, one session a corner
check-skew:
	@test -f "$(CHECK_TREE)" || { echo "FAIL no layout with a clock tree (build/flow/cts, route or final)"; exit 1; }
	rm -rf $(CHECK_DIR)/skew && mkdir -p $(CHECK_DIR)/skew
	@failed=0; \
	for corner in SS FF; do \
		PLATFORM_DIR=$(CHECK_PLATFORM) SKEW_CORNER=$$corner SKEW_DEF=$(CHECK_TREE) SKEW_SDC=constraints/kratie_ni.sdc \
			SKEW_SPEF=$(CHECK_TREE:.def=.spef) \
			SKEW_TABLE=$(CHECK_DIR)/skew/$$corner.registers \
			timeout 900 $(CHECK_OPENROAD) scripts/check_skew.tcl > $(CHECK_DIR)/skew/$$corner.log 2>&1 || failed=1; \
		grep -E '^(FAIL|SS|FF|Error)' $(CHECK_DIR)/skew/$$corner.log | tee $(CHECK_DIR)/skew/$$corner.txt; \
	done; \
	test $$failed = 0

# hand-off views read back as a top reads them, each netlist in a fresh session with the LEFs, the netlist
# without supply pins with the parasitics of every corner and the constraints of each mode
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS ?= slow typ fast
HANDOFF_MODES ?= func shift
HANDOFF_CHECK = $(CHECK_DIR)/handoff
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
	$(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(CHECK_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(CHECK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
HANDOFF_ENV = PLATFORM_DIR=$(CHECK_PLATFORM) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	HANDOFF_MODES='$(HANDOFF_MODES)' HANDOFF_LEFS='$(CHECK_LEFS)' HANDOFF_LIBS_slow='$(call corner_libs,SS)' \
	HANDOFF_LIBS_typ='$(call corner_libs,TT)' HANDOFF_LIBS_fast='$(call corner_libs,FF)'

# a session that ends without its verdict line fails too
check-handoff:
	@test -d "$(HANDOFF_DIR)" || { echo "FAIL no hand-off views in $(HANDOFF_DIR)"; exit 1; }
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@set -o pipefail; \
	session() { \
		name=$$1; shift; \
		timeout 900 "$$@" > $(HANDOFF_CHECK)/$$name.log 2>&1 || status=1; \
		grep -v '^\[' $(HANDOFF_CHECK)/$$name.log; \
		grep -qE ': (PASS|FAIL)' $(HANDOFF_CHECK)/$$name.log || { echo "FAIL $$name ended without a verdict"; status=1; }; \
	}; \
	{ \
		status=0; \
		session gds klayout -b -r scripts/check_gds.py -rd gds=$(HANDOFF_DIR)/kratie_ni.gds \
			-rd placement=$(HANDOFF_DIR)/kratie_ni.def -rd empty='fakeregfile_.*'; \
		session views env $(HANDOFF_ENV) $(CHECK_OPENROAD) scripts/check_handoff.tcl; \
		session power env $(HANDOFF_ENV) HANDOFF_NETLIST=$(HANDOFF_DIR)/kratie_ni_power.v HANDOFF_MODE= \
			$(CHECK_OPENROAD) scripts/check_handoff_netlist.tcl; \
		for mode in $(HANDOFF_MODES); do \
			session $$mode env $(HANDOFF_ENV) HANDOFF_NETLIST=$(HANDOFF_DIR)/kratie_ni.v HANDOFF_MODE=$$mode \
				$(CHECK_OPENROAD) scripts/check_handoff_netlist.tcl; \
		done; \
		echo "check-handoff: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
		exit $$status; \
	} | tee $(HANDOFF_CHECK)/report.txt
