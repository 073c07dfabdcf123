ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_RESULTS := $(ORFS_WORK)/results/asap7/kratie_ni/eco
ECO_LAYOUT = $(ORFS_LAYOUT) FLOW_VARIANT=eco

.PHONY: eco-synth eco-guide eco-layout

# a stage of the revision, redone when the content of its inputs differs: $(1) folder under build/eco,
# $(2) inputs, $(3) output that must exist, $(4) commands
define eco_stage
	@mkdir -p $(ECO_DIR)/$(1)
	@sums=$$(sha256sum $(sort $(2) tools/eco.mk) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$sums" = "$$(cat $(ECO_DIR)/$(1)/inputs.sha256 2>/dev/null)" ]; then \
		echo "eco $(1): inputs unchanged, kept $(3)"; \
	else \
		rm -f $(ECO_DIR)/$(1)/inputs.sha256; \
		start=$$(date +%s); \
		( $(4) ) || exit 1; \
		echo "eco $(1): $$(( $$(date +%s) - start )) s" | tee $(ECO_DIR)/$(1)/run_time.txt; \
		echo $$sums > $(ECO_DIR)/$(1)/inputs.sha256; \
	fi
endef

# the revised RTL, synthesized as the base is
eco-synth: eco-src
	$(call eco_stage,synth,$(ECO_RTL) $(FLOW_SDC) tools/synth.tcl,$(ECO_DIR)/synth/kratie_ni.v,\
		PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl $(ECO_DIR)/synth $(FLOW_SDC) $(ECO_RTL) \
			> $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; })

# guide syntheses of the base and the revision, in which the retry grant wires are kept
eco-guide: eco-src
	$(call eco_stage,guide,$(ECO_RTL) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl eco/guide.py,$(ECO_DIR)/guide/revision/kratie_ni.v,\
		python3 eco/guide.py rtl $(ECO_DIR)/guide/base/rtl base && \
		python3 eco/guide.py $(ECO_SRC)/rtl $(ECO_DIR)/guide/revision/rtl revision && \
		for kind in base revision; do \
			PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl $(ECO_DIR)/guide/$$kind $(FLOW_SDC) \
				$(addprefix $(ECO_DIR)/guide/$$kind/,$(RTL_FILES)) > $(ECO_DIR)/guide/$$kind/synth.log 2>&1 & \
		done; wait; \
		for kind in base revision; do \
			test -f $(ECO_DIR)/guide/$$kind/kratie_ni.v || { tail -20 $(ECO_DIR)/guide/$$kind/synth.log; exit 1; }; \
		done)

# the patch applied to the routed base, placed and routed, then the final report and the GDS of the variant
eco-layout: eco-patch final
	$(call eco_stage,layout,$(FLOW_OUT)/final/kratie_ni.odb $(ECO_DIR)/patch/patch.tcl eco/layout.tcl $(FLOW_SDC),$(ECO_DIR)/final/kratie_ni.gds,\
		rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(ECO_DIR)/final && \
		cp $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/6_base.odb && cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_base.sdc && \
		$(ECO_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/layout.tcl RUN_LOG_NAME_STEM=5_eco ECO_START=6_base \
			ECO_PATCH=$(CURDIR)/$(ECO_DIR)/patch/patch.tcl ECO_REPORT=$(CURDIR)/$(ECO_DIR)/layout/changes.txt \
			ECO_OUT=$(CURDIR)/$(ECO_DIR)/layout > $(ECO_DIR)/layout/layout.log 2>&1 || \
			{ tail -30 $(ECO_DIR)/layout/layout.log; exit 1; } && \
		$(ECO_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(ECO_DIR)/layout/final.log 2>&1 || \
			{ tail -30 $(ECO_DIR)/layout/final.log; exit 1; } && \
		for kind in odb def v sdc gds spef; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_DIR)/final/kratie_ni.$$kind || exit 1; done && \
		$(ECO_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=6_final_timing \
			STAGE_DB=6_final STAGE_SDC=6_final.sdc STAGE_PARASITICS=spef REPORT_DIR=$(CURDIR)/$(ECO_DIR)/final \
			> $(ECO_DIR)/final/timing.log 2>&1)
