HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4
HANDOFF_SCRIPTS := tools/handoff.mk $(addprefix scripts/,handoff_lef.tcl handoff_netlist.tcl handoff_views.tcl \
	handoff_sdc.tcl check_handoff.tcl check_handoff_netlist.tcl check_gds.py)
HANDOFF_INPUTS := $(addprefix $(FLOW_OUT)/final/kratie_ni.,odb def v gds) $(FLOW_SDC) $(HANDOFF_SCRIPTS)

# final layout, views, and the stage's stamp, logs and constraints of each revision
HANDOFF_FINAL_base = $(FLOW_OUT)/final
HANDOFF_VIEWS_base = build/handoff
HANDOFF_LOGS_base = $(FLOW_OUT)/handoff
HANDOFF_CHECKS_base = $(CHECK_DIR)
HANDOFF_FINAL_eco = $(ECO_DIR)/final
HANDOFF_VIEWS_eco = build/handoff-eco
HANDOFF_LOGS_eco = $(ECO_DIR)/handoff
HANDOFF_CHECKS_eco = $(ECO_DIR)/checks

# one laypnr session on a revision's final database: $(1) revision, $(2) script, $(3) log name, $(4) variables
handoff_session = $(call ORFS_WITH,$(HANDOFF_THREADS)) run RUN_SCRIPT=$(CURDIR)/scripts/$(2).tcl \
	RUN_LOG_NAME_STEM=$(1)_handoff_$(3) HANDOFF_DB=$(CURDIR)/$(HANDOFF_FINAL_$(1))/kratie_ni.odb \
	HANDOFF_SDC=$(CURDIR)/$(HANDOFF_LOGS_$(1))/kratie_ni.sdc HANDOFF_OUT=$(CURDIR)/$(HANDOFF_VIEWS_$(1)) \
	HANDOFF_CORNERS='$(HANDOFF_CORNERS)' $(4) > $(HANDOFF_LOGS_$(1))/$(3).log 2>&1 || \
	{ tail -20 $(HANDOFF_LOGS_$(1))/$(3).log; exit 1; }

# views of a revision's final layout: GDS, netlists without and with supply pins, DEF, abstract LEF, the
# constraints of each mode, and Liberty and SPEF at each corner, then read back by check-handoff.
# every timing model is written in a session with only its own corner's libraries, from constraints without the
# driving cell, which write_timing_model would otherwise add to every arc. those constraints leave scan_en free,
# so the models hold the functional and the scan arcs. the stamp, logs and that file stay in the stage's folder,
# so that the views' folder holds the views alone. these rules stay out of tools.mk, whose content is an input
# of every stage.
define handoff_views
	rm -rf $(HANDOFF_VIEWS_$(1)) && mkdir -p $(HANDOFF_VIEWS_$(1)) && \
	for kind in gds v def; do cp $(HANDOFF_FINAL_$(1))/kratie_ni.$$kind $(HANDOFF_VIEWS_$(1))/ || exit 1; done && \
	sed '/set_driving_cell/d' $(FLOW_SDC) > $(HANDOFF_LOGS_$(1))/kratie_ni.sdc && \
	{ $(call handoff_session,$(1),handoff_lef,lef); } && \
	{ $(call handoff_session,$(1),handoff_netlist,netlist); } && \
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_session,$(1),handoff_views,$$corner,HANDOFF_CORNER=$$corner); \
	done && \
	for mode in $(HANDOFF_MODES); do \
		$(call handoff_session,$(1),handoff_sdc,$$mode,HANDOFF_MODE=$$mode); \
	done && \
	$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(HANDOFF_VIEWS_$(1)) \
		HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_MODES='$(HANDOFF_MODES)' CHECK_DIR=$(HANDOFF_CHECKS_$(1))
endef

.PHONY: handoff eco-handoff

handoff: final
	$(call content_stage,handoff,$(HANDOFF_INPUTS),$(HANDOFF_VIEWS_base)/kratie_ni_shift.sdc,$(call handoff_views,base))

eco-handoff: eco-layout
	$(call eco_stage,handoff,$(addprefix $(ECO_DIR)/final/kratie_ni.,odb def v gds) $(HANDOFF_INPUTS),$(HANDOFF_VIEWS_eco)/kratie_ni_shift.sdc,\
		$(call handoff_views,eco))
