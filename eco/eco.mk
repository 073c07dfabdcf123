ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src eco-bench

# the revision's sources, a fresh copy of the base with every patch applied in name order
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl tb tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -i $(CURDIR)/$$patch < /dev/null \
	    || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done

# the base testbench expects the base rule and register values, so the target stops unless the testbench
# patch exists and changes the testbench. the runs, sources and options are those of the patched bench.mk,
# run inside the copy so that model_cex reads the copied tests/cases.
eco-bench: eco-src
	@test -f eco/tb.patch || { echo "eco-bench: FAIL, eco/tb.patch is missing, the revision has no testbench"; exit 1; }
	@if diff -rq -x bench.mk tb $(ECO_SRC)/tb > /dev/null; then \
	  echo "eco-bench: FAIL, eco/tb.patch leaves the testbench unchanged"; exit 1; \
	fi
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk SHELL=$(SHELL) BUILD=$(CURDIR)/$(ECO_DIR) bench

# the revision's design description for the sign-off command, whose paths count from the project's root
eco-design: eco-src
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; b = d["bench"]; b["files"] = [p + f for f in b["files"]]; \
		b["inc"] = [p + f for f in b["inc"]]; d["model"] = p + d["model"]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DIR)/design.json

# the functional patch of the routed base, found by simulation against the guide syntheses
# the finder's choice among nets of one value follows the order of its sets of names, which Python draws anew in
# each run unless the hash seed is fixed. two builds drew patches that differ in two of 124 cells, so the seed is
# fixed, at the value that gives the signed-off patch.
ECO_LIBS = $(foreach lib,$(EQUIV_LIBS),--lib $(lib))
ECO_PATTERNS = $(sort $(wildcard eco/patterns/*.txt))

.PHONY: eco-design eco-patch eco-cones eco-frozen eco-clock-wires eco-signoff

eco-patch: eco-guide eco-synth final
	$(call eco_stage,patch,$(FLOW_OUT)/final/kratie_ni.v $(ECO_DIR)/guide/base/kratie_ni.v \
			$(ECO_DIR)/guide/revision/kratie_ni.v $(ECO_DIR)/synth/kratie_ni.v eco/netlist_patch.py eco/eco.mk $(ECO_PATTERNS),$(ECO_DIR)/patch/patch.tcl,\
		set -o pipefail; PYTHONHASHSEED=1 python3 eco/netlist_patch.py --routed $(FLOW_OUT)/final/kratie_ni.v --base $(ECO_DIR)/guide/base/kratie_ni.v \
			--revised $(ECO_DIR)/guide/revision/kratie_ni.v $(ECO_LIBS) --cut grant_retry_cw --cut grant_retry_ccw \
			--select grant_retry_cw=retry_cw_exempt:retry_cw_paced_grant \
			--select grant_retry_ccw=retry_ccw_exempt:retry_ccw_paced_grant \
			--reference $(ECO_DIR)/synth/kratie_ni.v \
			--bias 'u_admit.retry_threshold[1]=1' --bias 'u_admit.oldest_source[1]=0' \
			--bias 'u_admit.oldest_source[2]=0' \
			--hold scan_en=0 --tcl $(ECO_DIR)/patch/patch.tcl --summary $(ECO_DIR)/patch/summary.json \
			--netlist $(ECO_DIR)/patch/patched.v --check-list $(ECO_DIR)/patch/checked.txt \
			$(addprefix --patterns ,$(ECO_PATTERNS)) \
			| tee $(ECO_DIR)/patch/patch.log)

# the revision's sign-off: the command on its own configuration, the project's checks on the revision's
# netlists and layout, and the equivalence of its routed netlist with the revised RTL
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_CHECK_VARS = CHECK_DIR=$(ECO_CHECK_DIR) CHECK_LAYOUT=$(ECO_DIR)/final/kratie_ni.def \
	CHECK_TREE=$(ECO_DIR)/final/kratie_ni.def CHECK_SYNTH=$(ECO_DIR)/synth/kratie_ni.v \
	SCAN_NETLIST=$(ECO_DIR)/final/kratie_ni.def XPROP_DIR=$(ECO_CHECK_DIR)/xprop \
	XPROP_NETLIST='$(ECO_DIR)/synth/kratie_ni.v $(ECO_DIR)/final/kratie_ni.v' XPROP_RTL='$(ECO_RTL)' \
	UTILIZATION_SYNTH=$(FLOW_OUT)/synth/kratie_ni.v \
	UTILIZATION_ARGS='--eco-base $(FLOW_OUT)/final/kratie_ni.def --revised-synth $(ECO_DIR)/synth/kratie_ni.v'

# formal check of the patched netlist against the revised synthesis, on every endpoint that a grant or a new
# register reaches. a failing group's counterexample lands in build/eco/cones/patterns; copied to
# eco/patterns, it becomes a draw of the next patch.
eco-cones: eco-patch $(CHECK_DIR)/cells/asap7_cells.v
	rm -rf $(ECO_DIR)/cones
	python3 eco/cone_check.py --gold $(ECO_DIR)/synth/kratie_ni.v --gate $(ECO_DIR)/patch/patched.v \
		--endpoints $(ECO_DIR)/patch/checked.txt $(ECO_LIBS) --cells $(CHECK_DIR)/cells/asap7_cells.v \
		--out $(ECO_DIR)/cones --patterns $(ECO_DIR)/cones/patterns | tee $(ECO_DIR)/cones.log
	@tail -1 $(ECO_DIR)/cones.log | grep -qx 'CONES PASS'

# the frozen comparison's exceptions, written from the patch and its layout for review
eco-frozen: eco-layout
	python3 eco/frozen_except.py

# the wiring of every clock net against the base's, segment by segment
CLOCK_WIRES_LIBS = $(CHECK_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(CHECK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

eco-clock-wires: eco-layout
	mkdir -p $(ECO_CHECK_DIR)
	set -o pipefail; python3 eco/clock_wires.py --base $(FLOW_OUT)/final/kratie_ni.def \
		--revision $(ECO_DIR)/final/kratie_ni.def $(addprefix --lef ,$(CHECK_LEFS)) \
		$(addprefix --liberty ,$(CLOCK_WIRES_LIBS)) | tee $(ECO_CHECK_DIR)/clock_wires.txt

eco-signoff: eco-layout eco-synth eco-design
	status=0; \
	python3 eco/frozen_except.py --check || status=1; \
	$(MAKE) --no-print-directory eco-clock-wires || status=1; \
	$(MAKE) --no-print-directory eco-cones || status=1; \
	signoff run signoff/kratie_ni_eco.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || status=1; done; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	exit $$status
