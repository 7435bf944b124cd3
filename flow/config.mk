# design
DESIGN_TOP := cliffside
RTL_FILES ?= rtl/cliffside_pkg.sv $(filter-out rtl/cliffside_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff
THREADS ?= 6

# platform
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := build/platform
PLATFORM_LIB_DIR := $(KIT_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/asap7_tech_7m.lef
CELL_LEFS := $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES := fakeram_256x64 fakeram7_256x32 fakeram_256x128
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(KIT_DIR)/lef/$(macro).lef)
PLATFORM_FILES := $(addprefix $(PLATFORM_DIR)/,asap7_tech_7m.lef setRC.tcl make_tracks.tcl rcx_patterns.rules asap7_7m.lyt)

# thresholds in use, in synthesis and layout
VTS := RVT LVT SLVT

# cells barred in synthesis and layout
# the kit's small drive strengths are barred to ease congestion; flops whose scan twin differs in
# output polarity, falling-edge flops and latches are barred so that the scan swap serves every flop
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# synthesis
SYNTH_DIR := build/flow/synth
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
SYNTH_SDC := $(FUNC_SDC)

# floorplan
FLOW_DIR := build/flow
FLOW_SCRIPTS := flow
TARGET_UTILIZATION := 0.52
ASPECT_RATIO := 1.5
# at RTL freeze the core is typed in here as width and height in um, and the outline no longer follows synthesis
FROZEN_CORE :=
CORE_MARGIN := 2.16
PIN_CHANNEL := 10.0
CLOCK_GAP := 5.0
MACRO_HALO := 1.0

# scan
# flops that keep no scan twin must sit in a reset synchronizer, told by its instance name
RESET_SYNC_PATTERN := (reset|rst)[a-z_0-9]*[./]

# placement
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
PLACE_DENSITY := 0.60

# reports
REPORT_DIR := build/flow/reports
PICTURE_RESOLUTION := 0.25
