# sim targets

BENCH_DIR := $(BUILD)/bench
BENCH_TESTS := workload forward learn src_high static_aging flush ring ring_reset core_reset reset_min protocol review
BENCH_RTL = rtl/rrp_pkg.sv $(filter-out rtl/rrp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_CELLS = $(sort $(wildcard cells/*.v))
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_CELLS) $(sort $(wildcard macros/*.v)) tb/rrp_tb.sv
BENCH_BIN := $(BENCH_DIR)/obj/rrp_tb
CASE_FILES = $(addprefix tests/cases/,$(addsuffix .hex,$(BENCH_TESTS)))

.PHONY: bench cases cases-check xcheck

# COMMAND STREAMS
cases:
	PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py --out tests/cases

# The model's own checks, then a fresh generation that must equal the committed streams. The cases
# of the top's IR check and of the targets check are written by hand and stay out of the comparison.
cases-check:
	cd model && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest -q test_model
	rm -rf $(BENCH_DIR)/cases
	PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py --out $(BENCH_DIR)/cases
	diff -r -x top_ir -x targets tests/cases $(BENCH_DIR)/cases

# BENCH
$(BENCH_BIN): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rrp_tb -j $(THREADS) \
	  --Mdir $(BENCH_DIR)/obj -o rrp_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when it ends with status 0 and its last line before the simulator's own closing
# lines is BENCH PASS.
bench: $(BENCH_BIN) $(CASE_FILES)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s%N); \
	  timeout 600 $(BENCH_BIN) +test=$$test +period_ns=1 > $(BENCH_DIR)/$$test.log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then \
	    printf '%-14s pass  %6d ms\n' $$test $$milliseconds; \
	  else \
	    printf '%-14s FAIL  %6d ms  %s\n' $$test $$milliseconds $(BENCH_DIR)/$$test.log; failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $(BENCH_DIR)/$$test.log || true; \
	done; \
	echo "$$(( $(words $(BENCH_TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# FOUR-STATE RUN
XCHECK_SOURCES = $(BENCH_RTL) $(BENCH_CELLS) $(sort $(wildcard macros/*.v)) tests/xcheck/rrp_xcheck_tb.sv

xcheck: $(BENCH_DIR)/xcheck.log

$(BENCH_DIR)/xcheck.log: $(XCHECK_SOURCES)
	$(call xcheck_run,$@,$(XCHECK_SOURCES),$(XCHECK_ARGS))
