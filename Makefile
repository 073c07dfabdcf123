SHELL := /bin/bash
.DEFAULT_GOAL := all
export NUM_CORES ?= 4

BUILD := build

-include tools/tools.mk
-include tb/bench.mk
-include formal/model.mk

.PHONY: all check-lock check-function check-early ci signoff clean

all: place

check-lock:
	signoff run signoff/kratie_ni.toml --only lock,design,bench --out $(BUILD)/signoff/function

clean:
	rm -rf $(BUILD)/*
