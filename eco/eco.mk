# ECO 1 (release 1.1) on the routed release 1.0 database
# the patches in eco/eco1 apply to a copy of the sources under build/eco1/src, whose design.json names the
# copies; release 1.0's own files stay as they are

ECO_NAME := eco1
ECO_SIGNOFF_CONFIG := signoff/cliffside_$(ECO_NAME).toml
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)) design.json

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/design.json

# sources
# the patched generator writes the cases again, so that a case change is part of the patch
$(ECO_DIR)/sources.sha: $(ECO_COPIED) $(ECO_PATCHES) scripts/eco_sources.py FORCE
	$(call stamp,ECO_PATCHES)

$(ECO_SRC)/design.json: $(ECO_DIR)/sources.sha
	python3 scripts/eco_sources.py --out $(ECO_SRC) --patches $(ECO_PATCHES) --copy rtl tb model tests design.json

# synthesis of the patched RTL, with release 1.0's script and settings
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/$(DESIGN_TOP).v: $(ECO_SRC)/design.json FORCE
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)" synth
endif

# layout change on the routed release 1.0 database
# the cones of the listed registers are copied from the patched netlist into release 1.0's routed layout, which
# is never written; the hand-off rules of the Makefile then run on the result in a make of their own, whose
# directories point into the ECO's build and whose -o keeps its route.odb from being rebuilt by the flow
ECO_BASE_DIR := build/flow
ECO_BASE_SYNTH := $(ECO_BASE_DIR)/synth/$(DESIGN_TOP).v
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_REPORT_DIR := $(ECO_FLOW_DIR)/reports
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_REGISTERS := shot_unconverged u_reg_file.unconverged u_reg_file.unconverged_count[*] u_reg_file.access_rdata[*]
ECO_CONE_FLAGS ?=
# setup margin of the new logic in ps, below release 1.0's worst slack of 20.2 ps on the flow's own wires
ECO_SETUP_MARGIN := 10

.PHONY: eco-route eco-final eco-gds eco-views

# content stamp that also sums release 1.0's files, which are read but never prerequisites, so that no rule of
# the release flow can run on their account
define eco_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(1) $(filter-out FORCE,$^); printf '%s\n' $(foreach setting,$(2),'$(setting)=$($(setting))'); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))
# release 1.0's routed layout is built first where it is missing, without dating the ECO against it
$(ECO_FLOW_DIR)/cones.sha: $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v scripts/eco_cones.py FORCE | $(ECO_BASE_DIR)/route.odb
	$(call eco_stamp,$(ECO_BASE_SYNTH),ECO_REGISTERS ECO_CONE_FLAGS)

$(ECO_FLOW_DIR)/eco_edits.txt: $(ECO_FLOW_DIR)/cones.sha
	@mkdir -p $(ECO_REPORT_DIR)
	python3 scripts/eco_cones.py --old $(ECO_BASE_SYNTH) --new $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	  --registers $(foreach register,$(ECO_REGISTERS),'$(register)') $(ECO_CONE_FLAGS) --prefix $(ECO_NAME)_ \
	  --edits $@ --report $(ECO_REPORT_DIR)/eco_cones.rpt

ECO_BASE_LAYOUT := $(addprefix $(ECO_BASE_DIR)/,route.odb route.spef reports/scan_chains.txt)

$(ECO_FLOW_DIR)/route.sha: $(ECO_FLOW_DIR)/eco_edits.txt flow/eco.tcl flow/libraries.tcl flow/open.tcl flow/constraints.tcl \
  flow/figures.tcl $(LAYOUT_HOOK) $(ECO_REPAIR_HOOK) $(FUNC_SDC) $(PLATFORM_FILES) FORCE
	$(call eco_stamp,$(ECO_BASE_LAYOUT),SCAN_CHAINS SETUP_MARGIN HOLD_MARGIN ROUTED_HOLD_MARGIN HOLD_CELLS FILL_CELLS TAP_CELL CLOCK_CLUSTER_SIZE ECO_SETUP_MARGIN \
	  TIMING_CORNERS)

$(ECO_FLOW_DIR)/route.odb: $(ECO_FLOW_DIR)/route.sha
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_REPORT_DIR)
	STAGE_INPUT=$(ECO_BASE_DIR)/route.odb STAGE_OUTPUT=$(ECO_FLOW_DIR)/route STAGE_CORNERS="$(TIMING_CORNERS)" \
	  REPORT_DIR=$(ECO_REPORT_DIR) ECO_EDITS=$(ECO_FLOW_DIR)/eco_edits.txt ECO_CHAINS=$(ECO_BASE_DIR)/reports/scan_chains.txt \
	  ECO_BASE_SPEF=$(ECO_BASE_DIR)/route.spef ECO_PREFIX=$(ECO_NAME)_ ECO_FEED_BUFFER=BUFx4_ASAP7_75t_R ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(call run_stage,flow/eco.tcl,$(ECO_FLOW_DIR)/logs/eco.log) || (tail -20 $(ECO_FLOW_DIR)/logs/eco.log; exit 1)
	@grep -h '^[a-z]*: ' $(ECO_FLOW_DIR)/logs/eco.log | grep -v '^\(Error\|Warning\)' || true

# a new route drops the hand-off DEF, which the make below cannot date against a route.odb given to -o
$(ECO_DIR)/final.stamp: $(ECO_FLOW_DIR)/route.odb
	rm -f $(ECO_FINAL_DIR)/$(DESIGN_TOP).def
	touch $@
endif

eco_make = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) FINAL_DIR=$(ECO_FINAL_DIR) VIEW_DIR=$(ECO_VIEW_DIR) \
  REPORT_DIR=$(ECO_REPORT_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) -o $(ECO_FLOW_DIR)/route.odb

eco-route: $(ECO_FLOW_DIR)/route.odb

eco-final: $(ECO_DIR)/final.stamp
	$(eco_make) final

eco-gds: $(ECO_DIR)/final.stamp
	$(eco_make) gds

eco-views: $(ECO_DIR)/final.stamp
	$(eco_make) views

# the project's own checks on the ECO's layout and patched sources
.PHONY: eco-checks

eco-checks: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory checks FINAL_DIR=$(ECO_FINAL_DIR) REPORT_DIR=$(ECO_REPORT_DIR) \
	  CHECK_DIR=$(ECO_DIR)/checks CHECK_RTL="$(ECO_RTL)" GATE_SIM_RTL=$(ECO_SRC)/rtl \
	  POWER_CASE=$(ECO_SRC)/tests/cases/workload


# picture of the die with the ECO's new logic in red and its new flops in yellow
.PHONY: eco-picture

eco-picture: eco-final
	@mkdir -p doc/images
	python3 scripts/eco_picture.py --def $(ECO_FINAL_DIR)/$(DESIGN_TOP).def --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	  --cells $(ECO_REPORT_DIR)/eco_added.rpt --flops $(ECO_REPORT_DIR)/eco_clocks.rpt --out doc/images/$(ECO_NAME)_area.png

# the register test's exact-edge trials at each of the 63 clk_reg phases that the bench's seeds give; the
# sign-off bench runs it at one phase (seed 9), since its runs are limited to twelve
ECO_SWEEP_DIR := $(ECO_DIR)/phase_sweep
ECO_SWEEP_THREADS ?= 3
.PHONY: eco-phase-sweep
$(ECO_SWEEP_DIR)/obj/bench: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_SWEEP_DIR)
	$(call build_timed_bench,$(ECO_SWEEP_THREADS),$(BENCH_TOP),$(ECO_SWEEP_DIR)/obj,bench,$(ECO_RTL) \
	  $(patsubst %,$(ECO_SRC)/%,$(BENCH_MODELS)) \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["bench"]["files"]))'),$(ECO_SWEEP_DIR)/build.log) \
	  || (tail -20 $(ECO_SWEEP_DIR)/build.log; exit 1)
eco-phase-sweep: $(ECO_SWEEP_DIR)/obj/bench
	python3 scripts/phase_sweep.py --bench $< --cases $(ECO_SRC)/tests/cases --out $(ECO_SWEEP_DIR)/runs \
	  --jobs $(ECO_SWEEP_THREADS)

# the register file's counters driven past 2^32 events cycle by cycle (about 6 minutes), which no bench run
# reaches; the test is tb/counter_wrap.cpp of the bench patches
ECO_WRAP_DIR := $(ECO_DIR)/counter_wrap
.PHONY: eco-counter-wrap
$(ECO_WRAP_DIR)/obj/counter_wrap: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_WRAP_DIR)
	$(call build_harness,$(ECO_SWEEP_THREADS),reg_file,$(ECO_WRAP_DIR)/obj,counter_wrap,$(filter %/cliffside_pkg.sv %/reg_file.sv,$(ECO_RTL)) \
	  $(ECO_SRC)/tb/counter_wrap.cpp,$(ECO_WRAP_DIR)/build.log) || (tail -20 $(ECO_WRAP_DIR)/build.log; exit 1)
eco-counter-wrap: $(ECO_WRAP_DIR)/obj/counter_wrap
	@$< > $(ECO_WRAP_DIR)/counter_wrap.log 2>&1 < /dev/null; status=$$?; cat $(ECO_WRAP_DIR)/counter_wrap.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -1 $(ECO_WRAP_DIR)/counter_wrap.log)" = "COUNTER WRAP PASS" ] && \
	  ! grep -q '^ERROR' $(ECO_WRAP_DIR)/counter_wrap.log

# one kernel lane's sum driven past 2^33 by terms of the largest size on one tag, which no bench run reaches;
# the lane is release 1.0's, and the test is tb/lane_sum.cpp of the bench patches
ECO_LANE_DIR := $(ECO_DIR)/lane_sum
.PHONY: eco-lane-sum
$(ECO_LANE_DIR)/obj/lane_sum: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_LANE_DIR)
	$(call build_harness,$(ECO_SWEEP_THREADS),kernel_lane,$(ECO_LANE_DIR)/obj,lane_sum,$(filter %/cliffside_pkg.sv %/kernel_lane.sv %/sram_256x32.sv,$(ECO_RTL)) \
	  $(ECO_SRC)/tb/models/fakeram7_256x32.sv $(ECO_SRC)/tb/lane_sum.cpp,$(ECO_LANE_DIR)/build.log) || (tail -20 $(ECO_LANE_DIR)/build.log; exit 1)
eco-lane-sum: $(ECO_LANE_DIR)/obj/lane_sum
	@$< > $(ECO_LANE_DIR)/lane_sum.log 2>&1 < /dev/null; status=$$?; cat $(ECO_LANE_DIR)/lane_sum.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -1 $(ECO_LANE_DIR)/lane_sum.log)" = "LANE SUM PASS" ] && \
	  ! grep -q '^ERROR' $(ECO_LANE_DIR)/lane_sum.log

# the dose update's busy term compared cycle by cycle with the updates inside the unit, which in the chip
# the root gate's hold hides; the unit is release 1.0's, and the test is tb/dose_busy.cpp of the bench patches
ECO_BUSY_DIR := $(ECO_DIR)/dose_busy
.PHONY: eco-dose-busy eco-units
$(ECO_BUSY_DIR)/obj/dose_busy: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_BUSY_DIR)
	$(call build_harness,$(ECO_SWEEP_THREADS),dose_update,$(ECO_BUSY_DIR)/obj,dose_busy,$(filter %/cliffside_pkg.sv %/dose_update.sv,$(ECO_RTL)) \
	  $(ECO_SRC)/tb/dose_busy.cpp,$(ECO_BUSY_DIR)/build.log) || (tail -20 $(ECO_BUSY_DIR)/build.log; exit 1)
eco-dose-busy: $(ECO_BUSY_DIR)/obj/dose_busy
	@$< > $(ECO_BUSY_DIR)/dose_busy.log 2>&1 < /dev/null; status=$$?; cat $(ECO_BUSY_DIR)/dose_busy.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -1 $(ECO_BUSY_DIR)/dose_busy.log)" = "DOSE BUSY PASS" ] && \
	  ! grep -q '^ERROR' $(ECO_BUSY_DIR)/dose_busy.log

# the phase sweep and the three unit tests, one after another (about 9 minutes)
eco-units: eco-phase-sweep eco-counter-wrap eco-lane-sum eco-dose-busy
