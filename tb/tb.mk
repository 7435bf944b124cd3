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
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator/obj -o bench $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || (tail -20 $(BENCH_DIR)/verilator/build.log; exit 1)

bench-verilator: $(BENCH_DIR)/verilator/obj/bench $(BENCH_DATA)
	$(call bench_runs,$<,$(BENCH_DIR)/verilator)

# throughput loss count: the bench with the probe bound into it, workload run only, on the workload case or
# another stream (THROUGHPUT_CASE=grouped)
THROUGHPUT_DIR := build/throughput
THROUGHPUT_THREADS ?= 4
THROUGHPUT_CASE ?= workload

.PHONY: throughput

$(THROUGHPUT_DIR)/obj/bench: $(BENCH_MODELS) design.json $(wildcard rtl/*.sv tb/*.sv)
	@mkdir -p $(THROUGHPUT_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique -j $(THROUGHPUT_THREADS) --build-jobs $(THROUGHPUT_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(THROUGHPUT_DIR)/obj -o bench $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/throughput_probe.sv \
	  > $(THROUGHPUT_DIR)/build.log 2>&1 || (tail -20 $(THROUGHPUT_DIR)/build.log; exit 1)

# passes only with the bench's own verdict and the probe's sum check
throughput: $(THROUGHPUT_DIR)/obj/bench $(BENCH_DATA)
	@log=$(THROUGHPUT_DIR)/$(THROUGHPUT_CASE).log; \
	$< +test=workload +case=$(THROUGHPUT_CASE) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	grep -E '^(FIGURE|PROBE)' $$log; \
	grep -E '^ERROR|%Error|Assertion failed' $$log | head -5; \
	[ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] && \
	  grep -q '^PROBE PASS$$' $$log && \
	  ! grep -q -E 'BENCH FAIL|PROBE FAIL|%Error|Assertion failed' $$log

# the throughput figure of every steady stream in tests/cases/streams.txt, each by the workload run on the bench
# of bench-verilator; a stream fails on a mismatch against the model, on any bench error or on a missing figure
STREAMS_DIR := build/streams
STREAMS_LIST := tests/cases/streams.txt

.PHONY: throughput-streams

throughput-streams: $(BENCH_DIR)/verilator/obj/bench $(BENCH_DATA) $(STREAMS_LIST)
	@mkdir -p $(STREAMS_DIR)
	@[ -s $(STREAMS_LIST) ] || { echo "no streams in $(STREAMS_LIST)"; exit 1; }
	@printf '%-22s %-4s %7s %7s %5s %7s %7s  %s\n' stream run cycles terms lanes figure seconds description
	@failed=0; worst=0; tab=$$(printf '\t'); \
	while IFS="$$tab" read -r name summary; do \
	  log=$(STREAMS_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $< +test=workload +case=$$name +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  cycles=$$(sed -n 's/^FIGURE cycles_per_shot \([0-9.]*\)$$/\1/p' $$log); \
	  terms=$$(sed -n 's/^FIGURE neighbors_per_shot \([0-9.]*\)$$/\1/p' $$log); \
	  lanes=$$(sed -n 's/^FIGURE lanes \([0-9]*\)$$/\1/p' $$log); \
	  if [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] && \
	     ! grep -q -E '^ERROR|BENCH FAIL|%Error|Assertion failed' $$log && \
	     [ -n "$$cycles" ] && [ -n "$$terms" ] && [ -n "$$lanes" ]; then \
	    figure=$$(awk -v c=$$cycles -v t=$$terms -v l=$$lanes 'BEGIN { printf "%.4f", c * l / (3 * t) }'); \
	    worst=$$(awk -v a=$$worst -v b=$$figure 'BEGIN { print (b > a ? b : a) }'); \
	    printf '%-22s %-4s %7s %7s %5s %7s %7.2f  %s\n' "$$name" pass $$cycles $$terms $$lanes $$figure $$seconds "$$summary"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-22s %-4s %7s %7s %5s %7s %7.2f  %s\n' "$$name" FAIL "$${cycles:--}" "$${terms:--}" "$${lanes:--}" - $$seconds "$$summary"; \
	    grep -E '^ERROR|%Error|Assertion' $$log | head -5; \
	  fi; \
	done < $(STREAMS_LIST); \
	echo "worst figure $$worst, $$failed failed"; \
	[ $$failed -eq 0 ]

# the throughput figure over the recorded set of drawn steady streams (scripts/throughput_spread.py: 15,700
# draws, 52 minutes at eight jobs); fails on any draw that does not pass and on any figure above
# THROUGHPUT_LISTED, the miss that the documents list, at 24 or more kernel terms an update
SPREAD_DIR := build/spread
SPREAD_JOBS ?= 8
THROUGHPUT_LISTED ?= 1.1273

.PHONY: throughput-spread

throughput-spread: $(BENCH_DIR)/verilator/obj/bench
	python3 scripts/throughput_spread.py --bench $< --out $(SPREAD_DIR) --jobs $(SPREAD_JOBS) --limit $(THROUGHPUT_LISTED)

# the register test's exact-edge trials at each of the 63 clk_reg phases that the bench's seeds give; the
# sign-off bench runs it at one phase (seed 9), since its runs are limited to twelve
UNIT_DIR := build/units
UNIT_THREADS ?= 3
.PHONY: phase-sweep counter-wrap lane-sum dose-busy units

$(UNIT_DIR)/phase_sweep/obj/bench: $(BENCH_MODELS) design.json $(wildcard rtl/*.sv tb/*.sv)
	@mkdir -p $(UNIT_DIR)/phase_sweep
	$(call build_timed_bench,$(UNIT_THREADS),$(BENCH_TOP),$(UNIT_DIR)/phase_sweep/obj,bench,$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES),$(UNIT_DIR)/phase_sweep/build.log) \
	  || (tail -20 $(UNIT_DIR)/phase_sweep/build.log; exit 1)

phase-sweep: $(UNIT_DIR)/phase_sweep/obj/bench $(BENCH_DATA)
	python3 scripts/phase_sweep.py --bench $< --cases tests/cases --out $(UNIT_DIR)/phase_sweep/runs --jobs $(UNIT_THREADS)

# the workload run on case bypass_room, whose write-backs stall until the bypass table is all but full; it passes
# only with BENCH PASS, every word equal to the model's and no failed assertion (the table's insert_finds_room)
.PHONY: bypass-room

bypass-room: $(UNIT_DIR)/phase_sweep/obj/bench $(BENCH_DATA)
	@log=$(UNIT_DIR)/bypass_room.log; \
	$< +test=workload +case=bypass_room +cases=tests/cases +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	grep -E '^(ERROR|BENCH)|%Error|Assertion failed' $$log | head -5; \
	[ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q -E '^ERROR|BENCH FAIL|%Error|Assertion failed' $$log

# unit harnesses, each passing only on its closing line with no error before it
# test, its top module, its sources
define unit_harness
$(UNIT_DIR)/$(1)/obj/$(1): $(3) tb/$(1).cpp
	@mkdir -p $(UNIT_DIR)/$(1)
	$$(call build_harness,$(UNIT_THREADS),$(2),$(UNIT_DIR)/$(1)/obj,$(1),$(3) tb/$(1).cpp,$(UNIT_DIR)/$(1)/build.log) \
	  || (tail -20 $(UNIT_DIR)/$(1)/build.log; exit 1)

$(subst _,-,$(1)): $(UNIT_DIR)/$(1)/obj/$(1)
	@$$< > $(UNIT_DIR)/$(1)/$(1).log 2>&1 < /dev/null; status=$$$$?; cat $(UNIT_DIR)/$(1)/$(1).log; \
	  [ $$$$status -eq 0 ] && [ "$$$$(tail -1 $(UNIT_DIR)/$(1)/$(1).log)" = "$(4) PASS" ] && \
	  ! grep -q '^ERROR' $(UNIT_DIR)/$(1)/$(1).log
endef

# the register counts driven past 2^32 events cycle by cycle, which no bench run reaches
$(eval $(call unit_harness,counter_wrap,reg_file,rtl/cliffside_pkg.sv rtl/reg_file.sv,COUNTER WRAP))

# one kernel lane's sum driven past 2^33 by terms of the largest size on one tag, which no bench run reaches
$(eval $(call unit_harness,lane_sum,kernel_lane,rtl/cliffside_pkg.sv rtl/kernel_lane.sv rtl/sram_256x32.sv tb/models/fakeram7_256x32.sv,LANE SUM))

# the dose update's busy term against the updates inside the unit, which in the chip the root gate's hold hides
$(eval $(call unit_harness,dose_busy,dose_update,rtl/cliffside_pkg.sv rtl/dose_update.sv,DOSE BUSY))

units: phase-sweep bypass-room counter-wrap lane-sum dose-busy
