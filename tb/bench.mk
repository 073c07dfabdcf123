BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/Vkratie_ni_tb
BENCH_TOP := tb/kratie_ni_tb.sv
BENCH_SOURCES := $(BENCH_TOP) tb/kratie_ni_model.sv
BENCH_DESIGN := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/models/*.v))
# a run is a test or a comma-separated list of tests, with :seed or :seed:tile after it
BENCH_RUNS := smoke workload oldest,rsp_hold,retry_mask,overtake,age_low_bits,retry_order starve,park_takes_held,park_starves_retry clk_reset,aclk_reset,reset_mark_pass,reset_reserve_orphan,reset_reserve_lost,reset_park_window backpressure csr \
  random,reserve_stage,reset_foreign_empty,park_wait_stage,park_on_leave:1 random,reset_mark_twice,reset_mark_window,reset_reserve_window,reset_mark_edge,reset_reserve_both:2:0 model_cex fullring,line_escape,reserve,reserve_owner,request_first,marked_reserve,withdraw_offer,age_circle,park_reserved,park_to_retry,park_exchange,park_bank_choice,park_exchange_own,park_exchange_own_ccw,park_exchange_older
# listed misses: directed cases that fail on the RTL, each entered in the design review, kept out of BENCH_RUNS and
# the sign-off list until the RTL is fixed
BENCH_MISSES := keep_offer
BENCH_PERIOD ?= 1.111

.PHONY: bench bench-build bench-files bench-misses

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_DESIGN)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module kratie_ni_tb -Itb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_TOP) $(BENCH_DESIGN) > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# file list for any simulator that takes -f
bench-files:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' +incdir+tb $(BENCH_TOP) $(BENCH_DESIGN) > $(BENCH_DIR)/files.f

# every run of the list, one log each; the target fails when a run does not end in BENCH PASS
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+test=$${run%%:*}"; \
	  case $$run in \
	    *:*:*) rest=$${run#*:}; args="$$args +seed=$${rest%%:*} +tile=$${rest#*:}";; \
	    *:*) args="$$args +seed=$${run#*:}";; \
	  esac; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr ':,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(awk -v begin=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - begin }'); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-52s %6.2f s  %s\n' "$$run" "$$seconds" "$${verdict:-no verdict}"; \
	  grep -E '^(FIGURE|test .* passed)' $$log | sed 's/^/    /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1;; esac; \
	done; \
	test $$failed = 0

# the listed misses, which fail until their fixes are in the RTL
bench-misses: $(BENCH_BIN)
	$(MAKE) --no-print-directory bench BENCH_RUNS="$(BENCH_MISSES)"
