# testbench
# runs from the project root, once for each plusargs entry of the bench in design.json

BENCH_DIR := build/tb
BENCH_TOP := cliffside_tb
BENCH_THREADS ?= 3
BENCH_PERIOD_NS := 1
BENCH_MACROS := fakeram_256x64 fakeram7_256x32 fakeram_256x128
BENCH_MODELS := $(foreach macro,$(BENCH_MACROS),tb/models/$(macro).sv) tb/cell_models.sv
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
BENCH_RTL = $(call design_files,["files"])
BENCH_FILES = $(call design_files,["bench"]["files"])
BENCH_DATA := $(wildcard tests/cases/*/*.hex tests/cases/*/*/*.hex)

# each run's verdict: its last bench line is BENCH PASS, with no failure or error before it
define bench_runs
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(2)/runs.txt
	@passed=0; failed=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(1) $$arguments +period_ns=$(BENCH_PERIOD_NS) > "$(2)/$$name.log" 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep '^BENCH ' "$(2)/$$name.log" | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$(2)/$$name.log"; then \
	    passed=$$((passed + 1)); printf 'pass  %6.2f s  %s\n' $$seconds "$$name"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %6.2f s  %s\n' $$seconds "$$name"; \
	    grep -E '^ERROR|%Error|Assertion' "$(2)/$$name.log" | head -5; \
	  fi; \
	done < $(2)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench-models bench-verilator

bench-models: $(BENCH_MODELS)

$(BENCH_DIR)/verilator/obj/bench: $(BENCH_MODELS) design.json $(wildcard rtl/*.sv tb/*.sv)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator/obj -o bench $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || (tail -20 $(BENCH_DIR)/verilator/build.log; exit 1)

bench-verilator: $(BENCH_DIR)/verilator/obj/bench $(BENCH_DATA)
	$(call bench_runs,$<,$(BENCH_DIR)/verilator)

# throughput loss count: the bench with the probe bound into it, workload run only
THROUGHPUT_DIR := build/throughput
THROUGHPUT_THREADS ?= 4

.PHONY: throughput

$(THROUGHPUT_DIR)/obj/bench: $(BENCH_MODELS) design.json $(wildcard rtl/*.sv tb/*.sv)
	@mkdir -p $(THROUGHPUT_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique -j $(THROUGHPUT_THREADS) --build-jobs $(THROUGHPUT_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(THROUGHPUT_DIR)/obj -o bench $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/throughput_probe.sv \
	  > $(THROUGHPUT_DIR)/build.log 2>&1 || (tail -20 $(THROUGHPUT_DIR)/build.log; exit 1)

# passes only with the bench's own verdict and the probe's sum check
throughput: $(THROUGHPUT_DIR)/obj/bench $(BENCH_DATA)
	@$< +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(THROUGHPUT_DIR)/workload.log 2>&1 < /dev/null; \
	grep -E '^(FIGURE|PROBE)' $(THROUGHPUT_DIR)/workload.log; \
	grep -E '^ERROR|%Error|Assertion failed' $(THROUGHPUT_DIR)/workload.log | head -5; \
	[ "$$(grep '^BENCH ' $(THROUGHPUT_DIR)/workload.log | tail -1)" = "BENCH PASS" ] && \
	  grep -q '^PROBE PASS$$' $(THROUGHPUT_DIR)/workload.log && \
	  ! grep -q -E 'BENCH FAIL|PROBE FAIL|%Error|Assertion failed' $(THROUGHPUT_DIR)/workload.log
