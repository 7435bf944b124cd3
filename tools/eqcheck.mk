EQUIV_DIR := build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
EQUIV_LIBRARIES = $(foreach vt,$(VTS),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(lastword $(sort $(wildcard $(PLATFORM_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_LIB_DIR)/$(macro).lib)

# netlists under proof
EQUIV_SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
EQUIV_PLACED_INPUT ?= $(FLOW_DIR)/stitch.odb
EQUIV_FINAL_INPUT ?= $(FINAL_DIR)/$(DESIGN_TOP).v

# both clocks, and both resets held for the core reset's minimum length
# functional mode for the layout netlists, whose scan flops and clock gates see scan_en
EQUIV_CLOCKS := clk clk_reg
EQUIV_RESETS := rst_n=0 rst_reg_n=0
EQUIV_RESET_CYCLES := 16
EQUIV_FUNCTIONAL := scan_en=0 scan_mode=0

# name, netlist, constants, file of removed ports
equiv_prove = python3 tools/equiv.py --name $(1) --folder $(EQUIV_DIR)/$(1) --top $(DESIGN_TOP) \
  --rtl $(EQUIV_RTL_FILES) --libraries $(EQUIV_LIBRARIES) --netlist $(2) --hints $(EQUIV_HINTS) \
  --template tools/eqcheck_job.yaml --clocks $(EQUIV_CLOCKS) --resets $(EQUIV_RESETS) \
  --reset-cycles $(EQUIV_RESET_CYCLES) --constants $(3) $(if $(4),--removed-ports $(4)) \
  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

# a stage's netlist as the router holds it, without physical cells and rewired scan outputs
equiv_netlist = @mkdir -p $(EQUIV_DIR)/netlists && \
  EQUIV_INPUT=$(1) EQUIV_OUTPUT=$(EQUIV_DIR)/netlists/$(2).v \
  $(PNR_TOOL) -no_init -no_splash -threads $(EQUIV_THREADS) -exit -log $(EQUIV_DIR)/netlists/$(2).log \
  tools/equiv_netlist.tcl > /dev/null || (tail -20 $(EQUIV_DIR)/netlists/$(2).log; exit 1)

.PHONY: equiv-synth equiv-placed equiv-final

equiv-synth: $(EQUIV_SYNTH_NETLIST)
	$(call equiv_prove,synth,$(EQUIV_SYNTH_NETLIST))

equiv-placed: $(EQUIV_PLACED_INPUT)
	$(call equiv_netlist,$(EQUIV_PLACED_INPUT),placed)
	$(call equiv_prove,placed,$(EQUIV_DIR)/netlists/placed.v,$(EQUIV_FUNCTIONAL),$(EQUIV_DIR)/netlists/placed.v.ports)

equiv-final: $(EQUIV_FINAL_INPUT)
	$(call equiv_netlist,$(EQUIV_FINAL_INPUT),final)
	$(call equiv_prove,final,$(EQUIV_DIR)/netlists/final.v,$(EQUIV_FUNCTIONAL),$(EQUIV_DIR)/netlists/final.v.ports)

# the routed netlist comes with the routed DEF
$(FINAL_DIR)/$(DESIGN_TOP).v: $(FINAL_DIR)/$(DESIGN_TOP).def ;
