SHELL := /bin/bash
.DEFAULT_GOAL := all
export NUM_CORES ?= 4

BUILD := build

-include tools/tools.mk
-include tools/checks.mk
-include scripts/checks.mk
-include tb/bench.mk
-include formal/model.mk

.PHONY: all check-lock check-function check-early ci signoff clean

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
# targets). a failure does not stop the later checks, and the target fails if any failed.
SIGNOFF_SCRIPTS ?= check-scan check-xprop check-slvt check-utilization check-skew

signoff: final
	status=0; \
	signoff run signoff/kratie_ni.toml --out $(BUILD)/signoff/whole || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
