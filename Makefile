include flow/config.mk
include tools/tools.mk

export DESIGN_TOP RTL_FILES SIGNOFF_SDC_DIR THREADS
export KIT_DIR PLATFORM_DIR PLATFORM_LIB_DIR TECH_LEF CELL_LEFS MACRO_NAMES MACRO_LEFS
export DONT_USE SYNTH_DIR CLOCK_GATE_CELL SYNTH_SDC SYNTH_EFFORT
export FLOW_DIR FUNC_SDC SHIFT_SDC TARGET_UTILIZATION ASPECT_RATIO FROZEN_CORE CORE_MARGIN PIN_CHANNEL CLOCK_GAP MACRO_HALO
export TAP_CELL TAP_DISTANCE PLACE_DENSITY VTS FLOW_SCRIPTS RESET_SYNC_PATTERN REPORT_DIR PICTURE_RESOLUTION

.PHONY: all platform check-stack synth floorplan place picture check-floorplan clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# content stamps
# a stage reruns only when the content of its input files or the value of its settings changes, not their dates
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach setting,$(1),'$(setting)=$($(setting))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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
	  --utilization $(TARGET_UTILIZATION) --aspect $(ASPECT_RATIO) --margin $(CORE_MARGIN)

# outline
$(FLOW_DIR)/outline.sha: $(SYNTH_DIR)/$(DESIGN_TOP).v flow/outline.py FORCE
	$(call stamp,TARGET_UTILIZATION ASPECT_RATIO CORE_MARGIN FROZEN_CORE)

$(FLOW_DIR)/outline.tcl: $(FLOW_DIR)/outline.sha
	python3 flow/outline.py --netlist $(SYNTH_DIR)/$(DESIGN_TOP).v --top $(DESIGN_TOP) --lefs $(CELL_LEFS) $(MACRO_LEFS) --macros $(MACRO_NAMES) \
	  --utilization $(TARGET_UTILIZATION) --aspect $(ASPECT_RATIO) --margin $(CORE_MARGIN) --frozen "$(FROZEN_CORE)" \
	  --tcl $@ --json $(FLOW_DIR)/outline.json

# layout stages
# each reads the database of the stage before it and writes its own database and DEF
define layout_stage
$(FLOW_DIR)/$(1).sha: $(2) flow/$(1).tcl flow/libraries.tcl flow/open.tcl $(FUNC_SDC) $(PLATFORM_FILES) FORCE
	$$(call stamp,$(3))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	@mkdir -p $(FLOW_DIR)/logs
	STAGE_INPUT=$(firstword $(2)) STAGE_OUTPUT=$(FLOW_DIR)/$(1) $$(call run_stage,flow/$(1).tcl,$(FLOW_DIR)/logs/$(1).log) \
	  || (tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1)
	@grep -h '^[a-z]*: ' $(FLOW_DIR)/logs/$(1).log | grep -v '^\(Error\|Warning\)' || true
endef

# stage, its inputs with the database before it first, and the settings it reads
$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/$(DESIGN_TOP).v $(FLOW_DIR)/outline.tcl flow/macros.tcl flow/pins.tcl,VTS PIN_CHANNEL CLOCK_GAP MACRO_HALO))
$(eval $(call layout_stage,scan,$(FLOW_DIR)/floorplan.odb,RESET_SYNC_PATTERN))
$(eval $(call layout_stage,taps,$(FLOW_DIR)/scan.odb,TAP_CELL TAP_DISTANCE MACRO_HALO))
$(eval $(call layout_stage,grid,$(FLOW_DIR)/taps.odb))
$(eval $(call layout_stage,global,$(FLOW_DIR)/grid.odb flow/pins.tcl,PLACE_DENSITY MACRO_HALO DONT_USE))
$(eval $(call layout_stage,repair,$(FLOW_DIR)/global.odb,DONT_USE))
$(eval $(call layout_stage,detail,$(FLOW_DIR)/repair.odb))

floorplan: $(FLOW_DIR)/floorplan.odb

# reports after placement
place: $(REPORT_DIR)/placed.rpt

$(REPORT_DIR)/placed.rpt: $(FLOW_DIR)/detail.odb flow/reports.tcl
	@mkdir -p $(REPORT_DIR)
	STAGE_INPUT=$< $(call run_stage,flow/reports.tcl,$(FLOW_DIR)/logs/reports.log) || (tail -20 $(FLOW_DIR)/logs/reports.log; exit 1)
	@cat $@

# layout picture
picture: doc/images/placed.png

doc/images/placed.png: $(FLOW_DIR)/detail.odb flow/picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_DEF=$(FLOW_DIR)/detail.def PICTURE_FILE=$@ $(call run_viewer,flow/picture.tcl,$(FLOW_DIR)/logs/picture.log) \
	  || (tail -20 $(FLOW_DIR)/logs/picture.log; exit 1)

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/detail.odb check-stack
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/detail.def --lefs $(CELL_LEFS) $(MACRO_LEFS) \
	  --outline $(FLOW_DIR)/outline.json --utilization $(TARGET_UTILIZATION) --flow-scripts $(wildcard flow/*.tcl) \
	  --reset-sync-pattern '$(RESET_SYNC_PATTERN)' --report $(REPORT_DIR)/check_floorplan.rpt
	python3 scripts/check_stack.py $(FLOW_DIR)/detail.def

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/outline.* $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.sha $(FLOW_DIR)/logs $(REPORT_DIR)

FORCE:
