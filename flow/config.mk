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
# output polarity, falling-edge flops and latches are barred so that the scan swap serves every flop; the
# clock inverters are kept off data nets, where repair took them for the scan_en tree
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* CKINVDC*

# synthesis
SYNTH_DIR := build/flow/synth
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
SYNTH_SDC := $(FUNC_SDC)

# floorplan
FLOW_DIR := build/flow
FLOW_SCRIPTS := flow
TARGET_UTILIZATION := 0.52
ASPECT_RATIO := 1.5
# frozen at RTL freeze: 18,882.7 um2 of cells with scan flops and 13,342.6 um2 of macros fill 52% of
# 61,972 um2, at 3:2 snapped up to eight rows and the M3/M5 pitch (runs, "RTL freeze")
FROZEN_CORE := 302.400 205.200
CORE_MARGIN := 2.16
PIN_CHANNEL := 10.0
CLOCK_GAP := 5.0
MACRO_HALO := 1.0

# scan
# the reset synchronizers' flops stay plain flops, told by their instance names
RESET_SYNC_PATTERN := _reset(_reg)?_sync[./]
SCAN_CHAINS := 16
# a synchronizer's first stage, which must not end a chain
SYNC_FIRST_STAGE_PATTERN := _sync[./]capture
# how many flops ahead the chain order looks for one on the same clock gate
SCAN_GATE_WINDOW := 16

# placement
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
PLACE_DENSITY := 0.60

# timing corners of the stages from the clock tree on
TIMING_CORNERS := SS FF

# clock tree
# SLVT buffers in clusters of up to 32 sinks took the insertion at SS from 342 to 277 ps against LVT in
# clusters of 24, and with it the part of every path that the derates take
MACRO_CLOCK_PIN := clk
MACRO_CLOCK_BUFFER := BUFx12f_ASAP7_75t_SL
CLOCK_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CLOCK_MAX_SKEW := 30
CLOCK_CLUSTER_SIZE := 32
CLOCK_CLUSTER_DIAMETER := 60

# timing repair margins in ps
SETUP_MARGIN := 0
HOLD_MARGIN := 10
# hold margin of the repair on routed wires, which touches only what misses it
ROUTED_HOLD_MARGIN := 5
HOLD_CELLS := $(foreach vt,R L SL,HB1xp67_ASAP7_75t_$(vt) HB2xp67_ASAP7_75t_$(vt) HB3xp67_ASAP7_75t_$(vt) HB4xp67_ASAP7_75t_$(vt))

# routing
# share of each layer's capacity that global routing keeps back for the detailed router; M6 and M7 keep
# none, since they carry no cell pins, their supply straps already take 28% and 57% of the tracks, and
# signals used a sixth of the rest, while over the macros M6 is the only east-west layer left
ROUTE_ADJUSTMENT := 0.3
ROUTE_ADJUSTMENT_UPPER := 0.0
FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# hand-off
FINAL_DIR := build/flow/final
VIEW_DIR := build/flow/views
# corners and modes of the timing views, SPEF and constraints that the chip is given
export VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
CELL_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the kit draws no SRAM macro
EMPTY_CELLS := fakeram.*

# reports
REPORT_DIR := build/flow/reports
PICTURE_RESOLUTION := 0.4
