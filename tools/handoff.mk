HANDOFF_OUT := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS := 4
HANDOFF_INPUTS := $(addprefix $(FLOW_OUT)/final/kratie_ni.,odb def v gds) $(FLOW_SDC) tools/handoff.mk \
	scripts/handoff_views.tcl scripts/handoff_lef.tcl scripts/check_handoff.tcl
HANDOFF_RUN = $(call ORFS_WITH,$(HANDOFF_THREADS)) run HANDOFF_DB=$(CURDIR)/$(FLOW_OUT)/final/kratie_ni.odb \
	HANDOFF_SDC=$(CURDIR)/$(HANDOFF_OUT)/kratie_ni.sdc HANDOFF_OUT=$(CURDIR)/$(HANDOFF_OUT)

.PHONY: handoff

# views of the final layout for the top: GDS, netlist, DEF, abstract LEF, and Liberty and SPEF at each corner.
# every timing model is written in a session with only its own corner's libraries, from constraints without the
# driving cell, which write_timing_model would otherwise add to every arc. the stage's stamp and logs stay in
# build/flow/handoff, so that build/handoff holds the views alone. these rules stay out of tools.mk, whose
# content is an input of every stage.
handoff: final
	$(call content_stage,handoff,$(HANDOFF_INPUTS),$(HANDOFF_OUT)/kratie_ni_slow.lib,\
		rm -rf $(HANDOFF_OUT) && mkdir -p $(HANDOFF_OUT) && \
		for kind in gds v def; do cp $(FLOW_OUT)/final/kratie_ni.$$kind $(HANDOFF_OUT)/ || exit 1; done && \
		sed '/set_driving_cell/d' $(FLOW_SDC) > $(HANDOFF_OUT)/kratie_ni.sdc && \
		{ $(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef \
			> $(FLOW_OUT)/handoff/lef.log 2>&1 || { tail -20 $(FLOW_OUT)/handoff/lef.log; exit 1; }; } && \
		for corner in $(HANDOFF_CORNERS); do \
			$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
				HANDOFF_CORNER=$$corner > $(FLOW_OUT)/handoff/$$corner.log 2>&1 || \
				{ tail -20 $(FLOW_OUT)/handoff/$$corner.log; exit 1; }; \
		done && \
		$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_CORNERS='$(HANDOFF_CORNERS)')

# the same views of the retry pacing revision, from its final layout
ECO_HANDOFF_OUT := build/handoff-eco
ECO_HANDOFF_RUN = $(call ORFS_WITH,$(HANDOFF_THREADS)) run HANDOFF_DB=$(CURDIR)/$(ECO_DIR)/final/kratie_ni.odb \
	HANDOFF_SDC=$(CURDIR)/$(ECO_HANDOFF_OUT)/kratie_ni.sdc HANDOFF_OUT=$(CURDIR)/$(ECO_HANDOFF_OUT)

.PHONY: eco-handoff

eco-handoff: eco-layout
	$(call eco_stage,handoff,$(addprefix $(ECO_DIR)/final/kratie_ni.,odb def v gds) $(HANDOFF_INPUTS),$(ECO_HANDOFF_OUT)/kratie_ni_slow.lib,\
		rm -rf $(ECO_HANDOFF_OUT) && mkdir -p $(ECO_HANDOFF_OUT) && \
		for kind in gds v def; do cp $(ECO_DIR)/final/kratie_ni.$$kind $(ECO_HANDOFF_OUT)/ || exit 1; done && \
		sed '/set_driving_cell/d' $(FLOW_SDC) > $(ECO_HANDOFF_OUT)/kratie_ni.sdc && \
		{ $(ECO_HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=eco_handoff_lef \
			> $(ECO_DIR)/handoff/lef.log 2>&1 || { tail -20 $(ECO_DIR)/handoff/lef.log; exit 1; }; } && \
		for corner in $(HANDOFF_CORNERS); do \
			$(ECO_HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=eco_handoff_$$corner \
				HANDOFF_CORNER=$$corner > $(ECO_DIR)/handoff/$$corner.log 2>&1 || \
				{ tail -20 $(ECO_DIR)/handoff/$$corner.log; exit 1; }; \
		done && \
		$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(ECO_HANDOFF_OUT) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
			CHECK_DIR=$(ECO_DIR)/checks)
