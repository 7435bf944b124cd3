# synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
synthesize = $(SYNTH_TOOL) --no-guess --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(1) 2>&1

# place and route
PNR_TOOL := laypnr
run_stage = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null

# pictures
VIEWER_TOOL := openroad
run_viewer = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -no_init -no_splash -exit -log $(2) $(1) > /dev/null

# settings of the layout tool's own, sourced by every layout stage after the constraints
LAYOUT_HOOK := tools/layout.tcl

# timing repair of an ECO's new logic with the layout tool's own options, sourced by the ECO stage
ECO_REPAIR_HOOK := tools/eco_repair.tcl

# GDS: DEF, technology, LEFs, cell GDS files, cells allowed without a drawing, output, log
STREAM_TOOL := klayout
stream = $(STREAM_TOOL) -zz -r flow/stream.py -rd def=$(1) -rd tech=$(2) -rd lefs="$(3)" -rd gds="$(4)" -rd empty='$(5)' \
  -rd out=$(6) > $(7) 2>&1

# logic cells and flops by unit
include tools/sizing.mk
