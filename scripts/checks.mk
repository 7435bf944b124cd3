include tools/checks.mk

.PHONY: checks check-reset-sim check-reset-sim-netlist check-power-up check-clock-gating check-scan-shift check-slvt check-utilization check-clock-tree check-register-clocks check-idle-power

CHECK_DIR := build/checks
CHECK_THREADS ?= 2
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_MACRO_MODELS := $(sort $(wildcard tb/models/*.sv))
CHECK_CELL_MODELS := $(CHECK_DIR)/models/cells.v
CHECK_LEFS = $(CELL_LEFS) $(MACRO_LEFS)
KIT_VERILOG_DIR ?= $(KIT_DIR)/verilog/stdcell

checks: check-reset-sim check-reset-sim-netlist check-power-up check-clock-gating check-scan-shift check-slvt check-utilization check-clock-tree check-register-clocks check-idle-power

# cell models
# the kit models one threshold, so a run-time copy names each cell in every threshold
$(CHECK_CELL_MODELS): scripts/cell_models.py scripts/checks.mk
	python3 scripts/cell_models.py --models $(sort $(wildcard $(KIT_VERILOG_DIR)/asap7sc7p5t_*_RVT_*.v)) \
	  --empty TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10 --out $@

# reset in four states
# rtl, or the path of a netlist
RESET_SIM_DESIGN ?= rtl
RESET_SIM_NAME ?= reset-sim
reset_sim_sources = $(if $(filter rtl,$(RESET_SIM_DESIGN)),$(CHECK_RTL),$(RESET_SIM_DESIGN))

check-reset-sim: $(CHECK_CELL_MODELS)
	python3 scripts/run_check.py --name $(RESET_SIM_NAME) --limit 0 --timeout 1200 --log $(CHECK_DIR)/reset/$(notdir $(RESET_SIM_DESIGN)).log \
	  --inputs $(reset_sim_sources) tb/reset_tb.sv -- \
	  $(call check_simulation,$(reset_sim_sources) $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) tb/reset_tb.sv,reset_tb,$(CHECK_DIR)/reset,+check_name=$(RESET_SIM_NAME))

# the same on the routed netlist, whose gates do not take an unknown condition as false as the RTL's
# statements do
check-reset-sim-netlist:
	$(MAKE) check-reset-sim RESET_SIM_DESIGN=$(FINAL_DIR)/$(DESIGN_TOP).v RESET_SIM_NAME=reset-sim-netlist

# power-up from a chosen start state, on the rtl alone, since the bench sets rtl flops by name; the start is
# known rather than unknown, because unknown edges through the root gate would reset the gated flops early
# one run for each first register access and order of the reset releases, each judged alone; the check
# passes only if every run does
POWER_UP_DIR = $(CHECK_DIR)/power_up
power_up_sources = $(CHECK_RTL) $(CHECK_MACRO_MODELS) tb/cell_models.sv tb/power_up_tb.sv
POWER_UP_RUNS := write/minimum read/minimum write/together read/together

check-power-up:
	@failed=0; \
	for run in $(POWER_UP_RUNS); do \
	  first=$${run%/*}; order=$${run#*/}; \
	  echo "power-up: first access $$first, releases $$order"; \
	  python3 scripts/run_check.py --name power-up --limit 0 --timeout 600 --log $(POWER_UP_DIR)/$$first-$$order.log \
	    --inputs $(power_up_sources) -- \
	    $(call check_simulation,$(power_up_sources),power_up_tb,$(POWER_UP_DIR),+check_name=power-up +first=$$first +release=$$order $(zero_start)) \
	    || failed=$$((failed + 1)); \
	done; \
	echo "power-up: $$failed of $(words $(POWER_UP_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]

# root clock gate on the rtl, with the bench's own clock gate model
# GATE_SIM_RTL names a folder that holds a copy of the rtl files
GATE_SIM_RTL ?= rtl
GATE_SIM_DIR = $(CHECK_DIR)/gate/$(notdir $(GATE_SIM_RTL))
gate_sim_sources = $(patsubst rtl/%,$(GATE_SIM_RTL)/%,$(CHECK_RTL)) $(CHECK_MACRO_MODELS) tb/cell_models.sv tb/gate_tb.sv

check-clock-gating:
	python3 scripts/run_check.py --name clock-gating --limit 0 --timeout 600 --log $(GATE_SIM_DIR).log \
	  --inputs $(gate_sim_sources) -- \
	  $(call check_simulation,$(gate_sim_sources),gate_tb,$(GATE_SIM_DIR),+check_name=clock-gating)

# threshold share
# a DEF, or else a netlist
SLVT_DEF ?= $(FINAL_DIR)/$(DESIGN_TOP).def
SLVT_NETLIST ?=
SLVT_LIMIT ?= 35

check-slvt:
	python3 scripts/check_slvt.py $(if $(SLVT_NETLIST),--netlist $(SLVT_NETLIST),--def $(SLVT_DEF)) --lefs $(CHECK_LEFS) \
	  --limit $(SLVT_LIMIT) --report $(CHECK_DIR)/slvt.rpt

# utilization
# reported against the target, and held to it only with UTILIZATION_ENFORCE=1, since repair and the tree add cells
# to the outline fixed at RTL freeze
UTILIZATION_DEF ?= $(FINAL_DIR)/$(DESIGN_TOP).def
UTILIZATION_TARGET ?= 52
UTILIZATION_ENFORCE ?=

check-utilization:
	python3 scripts/check_utilization.py --def $(UTILIZATION_DEF) --lefs $(TECH_LEF) $(CHECK_LEFS) --target $(UTILIZATION_TARGET) \
	  $(if $(UTILIZATION_ENFORCE),--enforce) --report $(CHECK_DIR)/utilization.rpt

# scan shift through every chain
# the chain file has one line a chain: scan_in port, scan_out port, then the flops from scan_in to scan_out
SCAN_NETLIST ?= $(FINAL_DIR)/$(DESIGN_TOP).v
SCAN_CHAIN_FILE ?= $(REPORT_DIR)/scan_chains.txt
SCAN_BENCH_CHAINS := $(CHECK_DIR)/scan/chains.txt

check-scan-shift: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/scan
	python3 scripts/check_scan_chains.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) --lefs $(CHECK_LEFS) \
	  --bench-file $(SCAN_BENCH_CHAINS)
	python3 scripts/run_check.py --name scan-shift --limit 0 --timeout 1800 --log $(CHECK_DIR)/scan/shift.log \
	  --inputs $(SCAN_NETLIST) $(SCAN_BENCH_CHAINS) tb/scan_tb.sv -- \
	  $(call check_simulation,$(SCAN_NETLIST) $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) tb/scan_tb.sv,scan_tb,$(CHECK_DIR)/scan,+chains=$(SCAN_BENCH_CHAINS))

# liberty of one corner (SS, FF or TT) for every threshold in use, then the macros, whose only view is typical
CHECK_LIB_GROUPS := AO INVBUF OA SIMPLE SEQ
corner_libs = $(foreach vt,$(VTS),$(foreach group,$(CHECK_LIB_GROUPS),$(lastword $(sort $(wildcard \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))) $(foreach macro,$(MACRO_NAMES),$(PLATFORM_LIB_DIR)/$(macro).lib)
CHECK_TIMER := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_TIMER_SESSION := openroad -no_init -no_splash -exit -threads 1

# clock trees by mode and corner
# parasitics by corner as CORNER=FILE; without them, estimated from placement
CLOCK_TREE_DEF ?= $(FINAL_DIR)/$(DESIGN_TOP).def
CLOCK_TREE_MODES ?= func=$(FUNC_SDC) shift=$(SHIFT_SDC)
CLOCK_TREE_CORNERS ?= SS FF TT
CLOCK_TREE_SPEF ?= SS=$(FINAL_DIR)/$(DESIGN_TOP)_SS.spef FF=$(FINAL_DIR)/$(DESIGN_TOP)_FF.spef TT=$(FINAL_DIR)/$(DESIGN_TOP)_TT.spef
CLOCK_TREE_OUT ?= $(CHECK_DIR)/clock_tree
# branches by the clock gates on the way to each sink and by macro row; port registers are those at the end of
# a path from a data input port or at the start of one to a data output port, through logic alone. Every
# branch named here must hold sinks
CLOCK_TREE_ROOT_GATE ?= u_clock_control.u_root_gate
CLOCK_TREE_PORTS ?= shot_* reg_*
CLOCK_TREE_BRANCHES ?= clk=root_gate,root_gate_other,ungated,ungated_other,macros_north,macros_south,ports,ports_in,ports_out \
  clk_reg=ungated,ungated_other,ports,ports_in,ports_out

check-clock-tree: $(TECH_LEF)
	python3 scripts/check_clock_tree.py --def $(CLOCK_TREE_DEF) --lefs $(TECH_LEF) $(CHECK_LEFS) \
	  $(foreach mode,$(CLOCK_TREE_MODES),--mode $(subst =, ,$(mode))) \
	  $(foreach corner,$(CLOCK_TREE_CORNERS),--corner $(corner) $(call corner_libs,$(corner))) \
	  $(foreach spef,$(CLOCK_TREE_SPEF),--spef $(subst =, ,$(spef))) --estimate --rc $(PLATFORM_DIR)/setRC.tcl \
	  --clocks clk clk_reg --root-gate $(CLOCK_TREE_ROOT_GATE) --ports $(foreach port,$(CLOCK_TREE_PORTS),'$(port)') --branches $(CLOCK_TREE_BRANCHES) \
	  --openroad '$(CHECK_TIMER_SESSION)' --jobs $(CHECK_THREADS) --out $(CLOCK_TREE_OUT)

# a rising clock edge at every flop and macro clock pin in each mode
# the timer passes no rising edge through a clock gate whose test enable is held at 1, and the registers
# behind such a gate then drop out of that mode's setup and hold checks
REGISTER_CLOCKS_DEF ?= $(FINAL_DIR)/$(DESIGN_TOP).def
REGISTER_CLOCKS_MODES ?= func=$(FUNC_SDC) shift=$(SHIFT_SDC)

check-register-clocks: $(TECH_LEF)
	python3 scripts/check_register_clocks.py --def $(REGISTER_CLOCKS_DEF) --lefs $(TECH_LEF) $(CHECK_LEFS) \
	  --libs $(call corner_libs,SS) $(foreach mode,$(REGISTER_CLOCKS_MODES),--mode $(subst =, ,$(mode))) \
	  --openroad '$(CHECK_TIMER_SESSION)' --jobs $(CHECK_THREADS) --out $(CHECK_DIR)/register_clocks

# the same on the placed design of CI, with ideal clocks
.PHONY: check-register-clocks-placed
check-register-clocks-placed: $(FLOW_DIR)/stitch.odb
	$(MAKE) --no-print-directory check-register-clocks REGISTER_CLOCKS_DEF=$(FLOW_DIR)/stitch.def CHECK_DIR=$(CHECK_DIR)/placed

# idle against workload power, standard cells only
# the netlist is simulated for each window and then timed, from its DEF and parasitics where they are given; each
# window starts at a fixed time, which the bench checks to lie after the table load and, for the workload, in steady state
POWER_NETLIST ?= $(FINAL_DIR)/$(DESIGN_TOP).v
POWER_DEF ?= $(FINAL_DIR)/$(DESIGN_TOP).def
POWER_SPEF ?= $(FINAL_DIR)/$(DESIGN_TOP)_SS.spef
POWER_CASE ?= tests/cases/workload
POWER_IDLE_START_PS ?= 25000000
POWER_WORKLOAD_START_PS ?= 55000000
POWER_LIMIT ?= 15

check-idle-power: $(CHECK_CELL_MODELS) $(TECH_LEF)
	python3 scripts/check_idle_power.py --netlist $(POWER_NETLIST) $(if $(POWER_DEF),--design $(POWER_DEF)) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --top $(DESIGN_TOP) --lefs $(TECH_LEF) $(CHECK_LEFS) --libs $(call corner_libs,TT) \
	  --sdc $(FUNC_SDC) --scope activity_tb/dut --idle-start-ps $(POWER_IDLE_START_PS) \
	  --workload-start-ps $(POWER_WORKLOAD_START_PS) --limit $(POWER_LIMIT) --openroad '$(CHECK_TIMER)' --out $(CHECK_DIR)/power \
	  --simulate '$(call check_simulation,$(POWER_NETLIST) $(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS) tb/activity_tb.sv,activity_tb,$(CHECK_DIR)/power,+mode={mode} +window_start_ps={start_ps} +case=$(POWER_CASE) $(call check_activity,{saif},activity_tb.dut,{start_ps}))'
