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
	signoff run signoff/kratie_ni.toml --only lock,design,bench --out $(BUILD)/signoff/function

check-early: $(BUILD)/flow/place/kratie_ni.def
	signoff run signoff/kratie_ni.toml --early $< --out $(BUILD)/signoff/early

ci:
	scripts/ci.sh
