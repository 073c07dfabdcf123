XPROP_DIR := build/checks/xprop
XPROP_NETLIST ?= build/flow/synth/kratie_ni.v build/flow/final/kratie_ni.v
XPROP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_KIT = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
XPROP_CELLS = $(wildcard $(XPROP_KIT)/asap7sc7p5t_*.v) $(XPROP_KIT)/empty.v
xprop_run = $(notdir $(patsubst %/,%,$(dir $(1))))
XPROP_RUNS = $(foreach netlist,$(XPROP_NETLIST),$(call xprop_run,$(netlist)))

.PHONY: check-xprop

# control outputs after reset in four states, on the RTL and on each netlist, named by its folder (synth, final)
# the kit's cell models are RVT only, so the netlist's LVT and SLVT cells take the RVT model of the same function.
# tap, fill and decap cells, where a routed netlist keeps them, take the kit's empty modules, and scan_en is
# held at 0 by the testbench.
check-xprop:
	@test -n "$(XPROP_NETLIST)" || { echo "FAIL no netlist named"; exit 1; }
	@for netlist in $(XPROP_NETLIST); do test -f $$netlist || { echo "FAIL no netlist $$netlist"; exit 1; }; done
	@test $(words $(XPROP_RUNS)) = $(words $(sort $(XPROP_RUNS))) || { echo "FAIL two netlists in one folder name"; exit 1; }
	rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	printf '%s\n' tests/xprop_tb.sv $(XPROP_RTL) tb/models/icg_cell.v tb/models/fakeregfile_64x64.v \
		tb/models/fakeregfile_128x64.v > $(XPROP_DIR)/rtl.f
	$(foreach netlist,$(XPROP_NETLIST),\
		sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(netlist) > $(XPROP_DIR)/$(call xprop_run,$(netlist)).v && \
		printf '%s\n' tests/xprop_tb.sv $(XPROP_DIR)/$(call xprop_run,$(netlist)).v $(XPROP_CELLS) \
			tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v > $(XPROP_DIR)/$(call xprop_run,$(netlist)).f;)
	@failed=0; \
	for run in rtl $(XPROP_RUNS); do \
		options=$$([ $$run = rtl ] || echo -nospecify); start=$$(date +%s); \
		timeout 600 poppy sim --threads 4 --build-threads 4 $$options -f $(XPROP_DIR)/$$run.f --top xprop_tb --seed 1 \
			> $(XPROP_DIR)/$$run.log 2>&1 || failed=1; \
		echo "$$(( $$(date +%s) - start )) s" > $(XPROP_DIR)/$$run.time; \
	done; \
	for run in rtl $(XPROP_RUNS); do \
		echo "$$run ($$(cat $(XPROP_DIR)/$$run.time)):"; \
		grep -E 'FAIL|PASS|ERROR|rror|waits' $(XPROP_DIR)/$$run.log | head -24; \
		grep -qx 'XPROP PASS' $(XPROP_DIR)/$$run.log || failed=1; \
	done; \
	test $$failed = 0

.PHONY: eco-equiv

# equivalence of the revision's routed netlist with the revised RTL, as equiv-place proves the base
ECO_EQUIV_DIR = $(realpath build)/eco/equiv

eco-equiv: eco-layout
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	gatesyn ref --top kratie_ni $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(ECO_EQUIV_DIR)/in/ref.findings -o $(ECO_EQUIV_DIR)/in/ref.v $(ECO_RTL) > $(ECO_EQUIV_DIR)/ref.log 2>&1
	$(ECO_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=6_netlist \
		STAGE_DB=6_final STAGE_OUT=$(ECO_EQUIV_DIR)/in/net.v > $(ECO_EQUIV_DIR)/netlist.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'kratie_ni'"; \
	  echo "verilog_design2_top: 'kratie_ni'"; \
	  echo "liberty_files: [$(subst $() $(),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'aclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(ECO_EQUIV_DIR)/job.yaml
	cd $(ECO_EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 $(ECO_EQUIV_DIR)/run.log; exit $$status
