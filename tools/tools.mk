FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_OUT := build/flow
FLOW_THREADS := $(or $(NUM_CORES),4)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/kratie_ni.sdc
# the retry grant endpoints that synthesis lists are read by the repairs of every stage
FLOW_SCRIPTS := $(wildcard flow/*.tcl) flow/config.mk $(FLOW_OUT)/synth/retry_grant_endpoints.txt
SLOW_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*)

ORFS_WORK := $(CURDIR)/$(FLOW_OUT)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/kratie_ni/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/kratie_ni/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/kratie_ni/base
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL*
ORFS_WITH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(1) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(FLOW_OUT)/synth/kratie_ni.v DONT_USE_CELLS='$(ORFS_DONT_USE)' \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc
ORFS := $(call ORFS_WITH,$(FLOW_THREADS))

# the stages from the clock tree on run with a pinned count of threads, whatever NUM_CORES the placement had
LAYOUT_THREADS := 8
ORFS_LAYOUT := $(call ORFS_WITH,$(LAYOUT_THREADS))

# laypnr's tree builder spends skew on data paths unless it is bounded, and the port registers must stay within
# 30 ps of their clock's mean arrival.
CTS_ARGS := -repair_clock_nets -max_skew 30

# a stage runs again only when the content of its inputs (or of this file) differs from the sums stamped in
# its folder. $(1) stage, $(2) inputs, $(3) output that must exist, $(4) commands.
define content_stage
	@mkdir -p $(FLOW_OUT)/$(1)
	@sums=$$(sha256sum $(sort $(2) tools/tools.mk) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$sums" = "$$(cat $(FLOW_OUT)/$(1)/inputs.sha256 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, kept $(3)"; \
	else \
		rm -f $(FLOW_OUT)/$(1)/inputs.sha256; \
		start=$$(date +%s); \
		( $(4) ) || exit 1; \
		echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_OUT)/$(1)/run_time.txt; \
		echo $$sums > $(FLOW_OUT)/$(1)/inputs.sha256; \
	fi
endef

.PHONY: synth floorplan place place-gp cts grt route route-repair final ci-flow check-floorplan flow-image flow-timing

synth:
	$(call content_stage,synth,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl,$(FLOW_OUT)/synth/kratie_ni.v,\
		PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl $(FLOW_OUT)/synth $(FLOW_SDC) $(RTL_FILES) \
			> $(FLOW_OUT)/synth/synth.log 2>&1 || { tail -20 $(FLOW_OUT)/synth/synth.log; exit 1; }; \
		python3 scripts/unit_counts.py $(FLOW_OUT)/synth/kratie_ni.json $(addprefix --lib ,$(SLOW_LIBS)) \
			--macro-area fakeregfile_64x64=234.08 --macro-area fakeregfile_128x64=280.896 \
			-o $(FLOW_OUT)/synth/unit_counts.txt && \
		cat $(FLOW_OUT)/synth/unit_counts.txt $(FLOW_OUT)/synth/cell_summary.txt)

floorplan: synth
	$(call content_stage,floorplan,$(FLOW_OUT)/synth/kratie_ni.v $(FLOW_OUT)/synth/unit_counts.txt $(FLOW_SDC) \
			$(FLOW_SCRIPTS),$(FLOW_OUT)/floorplan/kratie_ni.def,\
		mkdir -p $(ORFS_RESULTS) && cp $(FLOW_OUT)/synth/kratie_ni.v $(ORFS_RESULTS)/1_2_yosys.v && \
		cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc && \
		$(ORFS) do-1_synth do-floorplan && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/save_stage.tcl RUN_LOG_NAME_STEM=2_save \
			STAGE_DB=2_floorplan STAGE_SDC=2_floorplan.sdc STAGE_OUT=$(CURDIR)/$(FLOW_OUT)/floorplan/kratie_ni)

place-gp: floorplan
	$(call content_stage,place_gp,$(FLOW_OUT)/floorplan/kratie_ni.odb $(FLOW_SDC) $(FLOW_SCRIPTS),$(FLOW_OUT)/place_gp/kratie_ni.def,\
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/save_stage.tcl RUN_LOG_NAME_STEM=3_3_save \
			STAGE_DB=3_3_place_gp STAGE_SDC=2_floorplan.sdc STAGE_OUT=$(CURDIR)/$(FLOW_OUT)/place_gp/kratie_ni)

place: place-gp
	$(call content_stage,place,$(FLOW_OUT)/place_gp/kratie_ni.odb $(FLOW_SDC) $(FLOW_SCRIPTS),$(FLOW_OUT)/place/kratie_ni.def,\
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/save_stage.tcl RUN_LOG_NAME_STEM=3_save \
			STAGE_DB=3_place STAGE_SDC=3_place.sdc STAGE_OUT=$(CURDIR)/$(FLOW_OUT)/place/kratie_ni)

flow-timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
		STAGE_DB=3_place STAGE_SDC=3_place.sdc REPORT_DIR=$(CURDIR)/$(FLOW_OUT)/place

# timing of a stage: $(1) stage database, $(2) its constraints, $(3) parasitics, $(4) folder
stage_timing = $(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing \
	STAGE_DB=$(1) STAGE_SDC=$(2) STAGE_PARASITICS=$(3) REPORT_DIR=$(CURDIR)/$(FLOW_OUT)/$(4) > $(FLOW_OUT)/$(4)/timing.log 2>&1

# copies a stage's database, DEF and constraints into its folder: $(1) database, $(2) constraints, $(3) folder
save_stage = $(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/save_stage.tcl RUN_LOG_NAME_STEM=$(1)_save \
	STAGE_DB=$(1) STAGE_SDC=$(2) STAGE_OUT=$(CURDIR)/$(FLOW_OUT)/$(3)/kratie_ni

cts: place
	$(call content_stage,cts,$(FLOW_OUT)/place/kratie_ni.odb $(FLOW_SDC) $(FLOW_SCRIPTS),$(FLOW_OUT)/cts/kratie_ni.def,\
		$(ORFS_LAYOUT) do-4_1_cts do-4_cts CTS_ARGS='$(CTS_ARGS)' && \
		$(call save_stage,4_cts,4_cts.sdc,cts) && \
		$(call stage_timing,4_cts,4_cts.sdc,placement,cts))

grt: cts
	$(call content_stage,grt,$(FLOW_OUT)/cts/kratie_ni.odb $(FLOW_SDC) $(FLOW_SCRIPTS),$(FLOW_OUT)/grt/kratie_ni.def,\
		rm -f $(ORFS_REPORTS)/congestion.rpt $(FLOW_OUT)/grt/congestion.rpt && $(ORFS_LAYOUT) do-5_1_grt && \
		{ [ ! -f $(ORFS_REPORTS)/congestion.rpt ] || cp $(ORFS_REPORTS)/congestion.rpt $(FLOW_OUT)/grt/; } && \
		$(call save_stage,5_1_grt,5_1_grt.sdc,grt) && \
		$(call stage_timing,5_1_grt,5_1_grt.sdc,global_routing,grt))

route: grt
	$(call content_stage,route,$(FLOW_OUT)/grt/kratie_ni.odb $(FLOW_SDC) $(FLOW_SCRIPTS),$(FLOW_OUT)/route/kratie_ni.def,\
		$(ORFS_LAYOUT) do-5_2_route && \
		cp $(ORFS_REPORTS)/5_route_drc.rpt $(FLOW_OUT)/route/ && \
		$(call save_stage,5_2_route,5_1_grt.sdc,route) && \
		$(call stage_timing,5_2_route,5_1_grt.sdc,extraction,route))

# repair of the last setup and hold misses on the routed database. the stage starts from the router's database
# each time, so that it runs the same whenever it is redone.
route-repair: route
	$(call content_stage,route_repair,$(FLOW_OUT)/route/kratie_ni.odb $(FLOW_SDC) $(FLOW_SCRIPTS) tools/route_repair.tcl,$(FLOW_OUT)/route_repair/kratie_ni.def,\
		cp $(FLOW_OUT)/route/kratie_ni.odb $(ORFS_RESULTS)/5_2_route.odb && \
		$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/tools/route_repair.tcl RUN_LOG_NAME_STEM=5_2_repair \
			REPORT_DIR=$(CURDIR)/$(FLOW_OUT)/route_repair > $(FLOW_OUT)/route_repair/repair.log 2>&1 && \
		$(call save_stage,5_2_route,5_1_grt.sdc,route_repair) && \
		$(call stage_timing,5_2_route,5_1_grt.sdc,extraction,route_repair))

# filler cells, the final database, DEF and netlist with extraction, and the GDS. the register files have no
# layout of their own, so their cells stay empty in the GDS.
final: route-repair
	$(call content_stage,final,$(FLOW_OUT)/route_repair/kratie_ni.odb $(FLOW_SDC) $(FLOW_SCRIPTS),$(FLOW_OUT)/final/kratie_ni.gds,\
		$(ORFS_LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
			do-6_report do-gds && \
		for kind in odb def v sdc gds spef; do cp $(ORFS_RESULTS)/6_final.$$kind $(FLOW_OUT)/final/kratie_ni.$$kind || exit 1; done && \
		$(call stage_timing,6_final,6_final.sdc,spef,final))

ci-flow: place-gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=3_3_checks \
		STAGE_DB=3_3_place_gp STAGE_SDC=2_floorplan.sdc REPORT_DIR=$(CURDIR)/$(FLOW_OUT)/place_gp

check-floorplan: place-gp
	set -o pipefail; python3 scripts/check_floorplan.py --def $(FLOW_OUT)/place_gp/kratie_ni.def --config flow/config.mk \
		--synth $(FLOW_OUT)/synth --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
		--lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --room | tee $(FLOW_OUT)/place_gp/check_floorplan.txt

$(FLOW_OUT)/place/kratie_ni.def: place

flow-image: place
	FLOW_DEF=$(CURDIR)/$(FLOW_OUT)/place/kratie_ni.def FLOW_IMAGE=$(CURDIR)/$(FLOW_OUT)/kratie_ni_place.png \
		FLOW_IMAGE_GRID=0 PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/save_image.tcl > $(FLOW_OUT)/place/image.log 2>&1

# equivalence of the last netlist of ci-flow with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder of the build
# with its inputs one folder below. the scan outputs, which the RTL ties low, leave both designs, and scan_en is
# held at 0. the reference holds an x, so its x may take any value.
comma := ,
EQUIV_DIR = $(realpath build)/flow/equiv
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: equiv-place
equiv-place: place-gp
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top kratie_ni $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=3_3_netlist \
		STAGE_DB=3_3_place_gp STAGE_OUT=$(EQUIV_DIR)/in/net.v > $(EQUIV_DIR)/netlist.log 2>&1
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
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 $(EQUIV_DIR)/run.log; exit $$status
