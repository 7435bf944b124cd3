# testbench in the four-state simulator
# the random start of the both-resets run becomes a two-state random start of the design

POPPY := poppy
POPPY_THREADS ?= 3
POPPY_DIR := build/tb/poppy
poppy_bench = $(POPPY) sim $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps \
  --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) --cache $(POPPY_DIR)/cache

.PHONY: bench-poppy

bench-poppy: bench-models
	@mkdir -p $(POPPY_DIR)
	$(call bench_runs,$(POPPY_DIR)/run,$(POPPY_DIR))

$(POPPY_DIR)/run: FORCE
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' '#!/bin/sh' \
	  'seed=$$(echo "$$*" | sed -n "s/.*+seed=\([0-9]*\).*/\1/p")' \
	  'random=$$(echo "$$*" | grep -q "rand+reset+2" && echo "--two-state=random:$${seed:-1} --two-state-module cliffside")' \
	  'exec $(poppy_bench) --seed $${seed:-1} $$random "$$@"' > $@
	@chmod +x $@

# a two-state build of RTL and a C++ harness, or of a bench with its own timing, in the simulator's
# Verilator interface: threads, top, build folder, program, sources, log
build_harness = $(POPPY) verilate --cc --exe --build -O3 -CFLAGS -O2 -Wno-fatal -j $(1) --top-module $(2) -Mdir $(3) \
  -o $(4) $(5) > $(6) 2>&1
build_timed_bench = $(POPPY) verilate --binary --timing --assert --timescale 1ns/1ps -Wno-fatal --x-initial unique \
  --x-assign unique -j $(1) --build-jobs $(1) --top-module $(2) -Mdir $(3) -o $(4) $(5) > $(6) 2>&1
