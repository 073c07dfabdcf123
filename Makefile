SHELL := /bin/bash
.DEFAULT_GOAL := all
export NUM_CORES ?= 4

BUILD := build

-include tools/tools.mk
-include tools/handoff.mk
-include tools/checks.mk
-include scripts/checks.mk
-include tb/bench.mk
-include eco/eco.mk
-include tools/eco.mk
-include formal/model.mk

.PHONY: all check-function check-early ci signoff layout-image clean

all: place

clean:
	rm -rf $(BUILD)/*

# continuous integration
check-function:
	signoff run signoff/kratie_ni.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/function

check-early: $(BUILD)/flow/place/kratie_ni.def
	signoff run signoff/kratie_ni.toml --early $< --out $(BUILD)/signoff/early

ci:
	scripts/ci.sh

# the whole sign-off from a clean checkout: every stage to GDS, the command, then the project's own checks (make
# targets), and then the same for the retry pacing revision (eco-signoff). a failure does not stop the later
# checks, and the target fails if any failed.
SIGNOFF_SCRIPTS ?= check-scan check-xprop check-slvt check-utilization check-skew check-reset-paths
# after a change that moves the main figures, SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: final
	status=0; \
	signoff run signoff/kratie_ni.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/whole || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# the README's picture of the final layout, power grid left out
layout-image: final
	mkdir -p $(BUILD)/image
	FLOW_DEF=$(CURDIR)/$(BUILD)/flow/final/kratie_ni.def FLOW_IMAGE=$(CURDIR)/$(BUILD)/image/final.png FLOW_IMAGE_GRID=0 \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash -threads 4 flow/save_image.tcl > $(BUILD)/image/image.log 2>&1
	convert $(BUILD)/image/final.png -resize 640x640 -colors 64 doc/layout.png
