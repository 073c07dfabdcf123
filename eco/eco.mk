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
