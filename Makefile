include flow/config.mk
include tools/tools.mk
include tb/tb.mk
include tools/poppy.mk
include scripts/checks.mk
include tools/eqcheck.mk

export DESIGN_TOP RTL_FILES SIGNOFF_SDC_DIR THREADS
export KIT_DIR PLATFORM_DIR PLATFORM_LIB_DIR TECH_LEF CELL_LEFS MACRO_NAMES MACRO_LEFS
export DONT_USE SYNTH_DIR CLOCK_GATE_CELL SYNTH_SDC SYNTH_EFFORT
export FLOW_DIR FUNC_SDC SHIFT_SDC TARGET_UTILIZATION ASPECT_RATIO FROZEN_CORE CORE_MARGIN PIN_CHANNEL CLOCK_GAP MACRO_HALO
export TAP_CELL TAP_DISTANCE PLACE_DENSITY VTS FLOW_SCRIPTS RESET_SYNC_PATTERN REPORT_DIR PICTURE_RESOLUTION
export SCAN_CHAINS SCAN_GATE_WINDOW SYNC_FIRST_STAGE_PATTERN LAYOUT_HOOK MACRO_CLOCK_PIN MACRO_CLOCK_BUFFER CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_MAX_SKEW
export CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER SETUP_MARGIN HOLD_MARGIN ROUTED_HOLD_MARGIN HOLD_CELLS ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_UPPER FILL_CELLS TIMING_CORNERS
export FINAL_DIR VIEW_DIR

.PHONY: all platform check-stack synth floorplan place scan-stitch cts route final gds views picture ci-place
.PHONY: check-floorplan clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# content stamps
# a stage reruns only when the content of its input files or the value of its settings changes, not their dates
# each make writes its own temporary file, since test steps side by side can check one stamp at once
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach setting,$(1),'$(setting)=$($(setting))'); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# reduced-stack platform
platform: $(PLATFORM_FILES)

$(PLATFORM_FILES) &: flow/platform.py
	python3 flow/platform.py --kit $(KIT_DIR) --out $(PLATFORM_DIR)

check-stack: $(PLATFORM_FILES)
	python3 scripts/check_stack.py $(PLATFORM_DIR)

# synthesis
synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(PLATFORM_FILES) FORCE
	$(call stamp,DESIGN_TOP RTL_FILES VTS DONT_USE CLOCK_GATE_CELL SYNTH_EFFORT)

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR)/synth.log) || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@python3 flow/outline.py --count --netlist $@ --top $(DESIGN_TOP) --lefs $(CELL_LEFS) $(MACRO_LEFS) --macros $(MACRO_NAMES) \
	  --utilization $(TARGET_UTILIZATION) --aspect $(ASPECT_RATIO) --margin $(CORE_MARGIN) \
	  --reset-sync-pattern '$(RESET_SYNC_PATTERN)'

# outline
$(FLOW_DIR)/outline.sha: $(SYNTH_DIR)/$(DESIGN_TOP).v flow/outline.py FORCE
	$(call stamp,TARGET_UTILIZATION ASPECT_RATIO CORE_MARGIN FROZEN_CORE RESET_SYNC_PATTERN)

$(FLOW_DIR)/outline.tcl: $(FLOW_DIR)/outline.sha
	python3 flow/outline.py --netlist $(SYNTH_DIR)/$(DESIGN_TOP).v --top $(DESIGN_TOP) --lefs $(CELL_LEFS) $(MACRO_LEFS) --macros $(MACRO_NAMES) \
	  --utilization $(TARGET_UTILIZATION) --aspect $(ASPECT_RATIO) --margin $(CORE_MARGIN) --frozen "$(FROZEN_CORE)" \
	  --reset-sync-pattern '$(RESET_SYNC_PATTERN)' \
	  --tcl $@ --json $(FLOW_DIR)/outline.json

# layout stages
# each reads the database of the stage before it and writes its own database and DEF; the stages from the
# clock tree on time at the slow and the fast corner
define layout_stage
$(FLOW_DIR)/$(1).sha: $(2) flow/$(1).tcl flow/libraries.tcl flow/open.tcl flow/constraints.tcl flow/figures.tcl \
  $(LAYOUT_HOOK) $(FUNC_SDC) $(PLATFORM_FILES) FORCE
	$$(call stamp,$(3) $(if $(4),TIMING_CORNERS))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	@mkdir -p $(FLOW_DIR)/logs $(REPORT_DIR)
	STAGE_INPUT=$(firstword $(2)) STAGE_OUTPUT=$(FLOW_DIR)/$(1) $(if $(4),STAGE_CORNERS="$(TIMING_CORNERS)") \
	  $$(call run_stage,flow/$(1).tcl,$(FLOW_DIR)/logs/$(1).log) || (tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1)
	@grep -h '^[a-z]*: ' $(FLOW_DIR)/logs/$(1).log | grep -v '^\(Error\|Warning\)' || true
endef

# stage, its inputs with the database before it first, the settings it reads, and whether it times both corners
$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/$(DESIGN_TOP).v $(FLOW_DIR)/outline.tcl flow/macros.tcl flow/pins.tcl,VTS PIN_CHANNEL CLOCK_GAP MACRO_HALO))
$(eval $(call layout_stage,scan,$(FLOW_DIR)/floorplan.odb,RESET_SYNC_PATTERN))
$(eval $(call layout_stage,taps,$(FLOW_DIR)/scan.odb,TAP_CELL TAP_DISTANCE MACRO_HALO))
$(eval $(call layout_stage,grid,$(FLOW_DIR)/taps.odb))
$(eval $(call layout_stage,global,$(FLOW_DIR)/grid.odb flow/pins.tcl,PLACE_DENSITY MACRO_HALO DONT_USE))
$(eval $(call layout_stage,stitch,$(FLOW_DIR)/global.odb flow/pins.tcl,SCAN_CHAINS SCAN_GATE_WINDOW SYNC_FIRST_STAGE_PATTERN))
$(eval $(call layout_stage,repair,$(FLOW_DIR)/stitch.odb,DONT_USE))
$(eval $(call layout_stage,detail,$(FLOW_DIR)/repair.odb))
$(eval $(call layout_stage,cts,$(FLOW_DIR)/detail.odb,MACRO_CLOCK_PIN MACRO_CLOCK_BUFFER CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_MAX_SKEW CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER SETUP_MARGIN HOLD_MARGIN HOLD_CELLS,both))
$(eval $(call layout_stage,groute,$(FLOW_DIR)/cts.odb,ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_UPPER SETUP_MARGIN HOLD_MARGIN HOLD_CELLS,both))
$(eval $(call layout_stage,route,$(FLOW_DIR)/groute.odb,FILL_CELLS ROUTED_HOLD_MARGIN HOLD_CELLS,both))

floorplan: $(FLOW_DIR)/floorplan.odb

# reports after placement
place: $(REPORT_DIR)/placed.rpt

$(REPORT_DIR)/placed.rpt: $(FLOW_DIR)/detail.odb flow/reports.tcl
	@mkdir -p $(REPORT_DIR)
	STAGE_INPUT=$< $(call run_stage,flow/reports.tcl,$(FLOW_DIR)/logs/reports.log) || (tail -20 $(FLOW_DIR)/logs/reports.log; exit 1)
	@cat $@

# stage targets
scan-stitch: $(FLOW_DIR)/stitch.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb

# hand-off files from the routed layout: DEF, netlists with and without fill and taps, SPEF by corner and the
# constraints as timed
final: $(FINAL_DIR)/$(DESIGN_TOP).def

$(FINAL_DIR)/$(DESIGN_TOP).def: $(FLOW_DIR)/route.odb flow/final.tcl flow/libraries.tcl flow/figures.tcl $(FUNC_SDC)
	@mkdir -p $(FINAL_DIR) $(REPORT_DIR)
	STAGE_INPUT=$< STAGE_OUTPUT=$(FLOW_DIR)/final STAGE_CORNERS="$(TIMING_CORNERS)" \
	  $(call run_stage,flow/final.tcl,$(FLOW_DIR)/logs/final.log) || (tail -20 $(FLOW_DIR)/logs/final.log; exit 1)
	@grep -h '^[a-z]*: ' $(FLOW_DIR)/logs/final.log | grep -v '^\(Error\|Warning\)' || true

# GDS
# the kit's cell drawings are merged into the routed DEF; the SRAM macros have no drawing in the kit and stay
# abstracts. The stack check then reads the platform, the routed DEF and the GDS
gds: $(FINAL_DIR)/$(DESIGN_TOP).gds
	python3 scripts/check_stack.py $(PLATFORM_DIR) $(FINAL_DIR)/$(DESIGN_TOP).def $(FINAL_DIR)/$(DESIGN_TOP).gds

$(FINAL_DIR)/$(DESIGN_TOP).gds: $(FINAL_DIR)/$(DESIGN_TOP).def flow/stream.py $(PLATFORM_FILES)
	$(call stream,$<,$(PLATFORM_DIR)/asap7_7m.lyt,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(CELL_GDS),$(EMPTY_CELLS),$@,$(FLOW_DIR)/logs/stream.log) \
	  || (tail -20 $(FLOW_DIR)/logs/stream.log; exit 1)
	@grep '^stream: ' $(FLOW_DIR)/logs/stream.log

# block views for the chip, all in VIEW_DIR
# the GDS, the hand-off netlist and the abstract LEF, which must hold nothing above M7, and at each corner a
# Liberty timing view, the parasitics and the constraints of each mode (cliffside_func_SS.sdc and so on)
views: gds $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.gds .v .lef) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib $(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).sdc))
	python3 scripts/check_stack.py $(VIEW_DIR)/$(DESIGN_TOP).lef

$(VIEW_DIR)/$(DESIGN_TOP).gds: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN_TOP).v $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef): \
  $(VIEW_DIR)/%: $(FINAL_DIR)/$(DESIGN_TOP).def
	@mkdir -p $(VIEW_DIR)
	cp $(FINAL_DIR)/$* $@

# the timing views are written one corner a session, from constraints without the driving cells, which the
# views would count into every arc
$(VIEW_DIR)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/$(DESIGN_TOP).lef: $(FINAL_DIR)/$(DESIGN_TOP).def flow/views.tcl flow/libraries.tcl
	@mkdir -p $(VIEW_DIR)
	STAGE_INPUT=$(FLOW_DIR)/route.odb STAGE_CORNERS=$(firstword $(VIEW_CORNERS)) VIEW_LEF=$@ \
	  $(call run_stage,flow/views.tcl,$(FLOW_DIR)/logs/views_lef.log) || (tail -20 $(FLOW_DIR)/logs/views_lef.log; exit 1)

$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_DIR)/$(DESIGN_TOP).def $(VIEW_DIR)/views.sdc flow/views.tcl flow/libraries.tcl
	STAGE_INPUT=$(FLOW_DIR)/route.odb STAGE_CORNERS=$* VIEW_SDC=$(VIEW_DIR)/views.sdc VIEW_LIB=$@ \
	  $(call run_stage,flow/views.tcl,$(FLOW_DIR)/logs/views_$*.log) || (tail -20 $(FLOW_DIR)/logs/views_$*.log; exit 1)
	@grep -h '^views: ' $(FLOW_DIR)/logs/views_$*.log

# hand-off constraints of a mode at a corner
# the first session turns the mode's port budgets into plain delays against the clock ports, from the routed
# tree, and records the port times that the budgets give. The second reads the result alone, and fails on a
# port without a delay or with other times
define handoff_sdc
$(VIEW_DIR)/$(DESIGN_TOP)_$(1)_$(2).sdc: constraints/$(1).sdc $(FINAL_DIR)/$(DESIGN_TOP).def flow/handoff_sdc.tcl flow/libraries.tcl
	@mkdir -p $(VIEW_DIR) $(REPORT_DIR)
	STAGE_INPUT=$(FLOW_DIR)/route.odb STAGE_CORNERS=$(2) HANDOFF_MODE_SDC=$$< HANDOFF_SDC=$$@ \
	  HANDOFF_TIMES=$(REPORT_DIR)/handoff_$(1)_$(2).times HANDOFF_STEP=write \
	  $$(call run_stage,flow/handoff_sdc.tcl,$(FLOW_DIR)/logs/handoff_$(1)_$(2).log) \
	  || (tail -20 $(FLOW_DIR)/logs/handoff_$(1)_$(2).log; exit 1)
	STAGE_INPUT=$(FLOW_DIR)/route.odb STAGE_CORNERS=$(2) HANDOFF_MODE_SDC=$$< HANDOFF_SDC=$$@ \
	  HANDOFF_TIMES=$(REPORT_DIR)/handoff_$(1)_$(2).times HANDOFF_STEP=check \
	  $$(call run_stage,flow/handoff_sdc.tcl,$(FLOW_DIR)/logs/handoff_check_$(1)_$(2).log) \
	  || (tail -20 $(FLOW_DIR)/logs/handoff_check_$(1)_$(2).log; exit 1)
	@grep -h '^handoff: ' $(FLOW_DIR)/logs/handoff_check_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# layout picture of the routed block
picture: doc/images/layout.png

doc/images/layout.png: $(FINAL_DIR)/$(DESIGN_TOP).def flow/picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_FILE=$@ $(call run_viewer,flow/picture.tcl,$(FLOW_DIR)/logs/picture.log) \
	  || (tail -20 $(FLOW_DIR)/logs/picture.log; exit 1)

# placement for CI
# synthesis through global placement and scan stitching, then the constraint checks of each mode and the
# macro and supply checks on the placed design
ci-place: $(FLOW_DIR)/stitch.odb flow/ci_checks.tcl
	@mkdir -p $(REPORT_DIR)
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  log=$(FLOW_DIR)/logs/ci_$$(basename $$sdc .sdc).log; \
	  STAGE_INPUT=$< CI_SDC=$$sdc $(call run_stage,flow/ci_checks.tcl,$$log) || failed=1; \
	  grep '^ci: ' $$log || tail -5 $$log; \
	done; test -z "$$failed"

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/detail.odb check-stack
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/detail.def --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	  --outline $(FLOW_DIR)/outline.json --utilization $(TARGET_UTILIZATION) --flow-scripts $(wildcard flow/*.tcl) \
	  --reset-sync-pattern '$(RESET_SYNC_PATTERN)' --report $(REPORT_DIR)/check_floorplan.rpt
	python3 scripts/check_stack.py $(FLOW_DIR)/detail.def

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/outline.* $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.sha \
	  $(FLOW_DIR)/logs $(REPORT_DIR) $(FINAL_DIR) $(VIEW_DIR)

# tests
# make test is the project's test command: the model, the generated cases, the bench through sign-off, the
# phase sweep and unit harnesses, the flow through global placement with its checks, equivalence of that
# netlist, and the early sign-off
# The steps run side by side, each to its own log in build/test. The sign-off checks of the sources start
# beside the flow, and the steps on the stitched design once it is built. The platform is made first so that
# no two steps build it at once. Threads are pinned to at most 15 at a time: the flow 6, the sign-off checks of
# the sources 4 and the unit tests 3 with the power-up check 2, then the early sign-off 3, equivalence 4 and the
# register clock check 2, with the floorplan check, whose stages use the flow's 6, after equivalence.
SIGNOFF_CONFIG := signoff/cliffside.toml
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: test model-test check-cases cases signoff-ci signoff-early signoff power-sources

test:
	python3 scripts/run_steps.py --keep-going --first platform --built $(FLOW_DIR)/stitch.odb THREADS=6 EQUIV_THREADS=4 UNIT_THREADS=3 \
	  model-test check-cases ci-place signoff-ci units check-power-up \
	  signoff-early:ci-place equiv-placed:ci-place check-register-clocks-placed:ci-place check-floorplan:equiv-placed

model-test:
	python3 -m unittest model/test_model.py

cases:
	python3 model/generate_cases.py --out tests/cases

check-cases:
	rm -rf build/cases
	python3 model/generate_cases.py --out build/cases
	diff -r tests/cases build/cases

signoff-ci: $(PLATFORM_FILES)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci -j 4

signoff-early: $(FLOW_DIR)/stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/stitch.def --out build/signoff/early -j 3

# sign-off feed points from the routed grid
power-sources: $(FINAL_DIR)/$(DESIGN_TOP).def
	python3 scripts/power_sources.py --def $< --out signoff/power_sources.toml

# the whole sign-off, then the project's own checks
# the views are built first, so that the committed ones are compared with fresh builds
# SIGNOFF_FLAGS takes --record for a run whose figures become the record
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff/logs

signoff: $(FINAL_DIR)/$(DESIGN_TOP).def $(FINAL_DIR)/$(DESIGN_TOP).gds views
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/signoff.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/signoff.log; \
	$(MAKE) checks CHECK_THREADS=6 > $(SIGNOFF_LOGS)/checks.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/checks.log; \
	exit $${status:-0}

FORCE:
