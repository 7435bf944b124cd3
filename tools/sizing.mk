# logic cells and flops by unit
# the flat synthesis script runs with every module kept and optimized across its borders, so the netlist is
# the flat one grouped by module, and the count is checked against the flat netlist

SIZING_DIR := build/sizing/synth
sizing_default_goal := $(.DEFAULT_GOAL)

.PHONY: sizing
sizing: $(SIZING_DIR)/$(DESIGN_TOP).v $(SYNTH_DIR)/$(DESIGN_TOP).v
	@python3 scripts/unit_sizes.py --netlist $< --flat $(SYNTH_DIR)/$(DESIGN_TOP).v --top $(DESIGN_TOP) \
	  --macros $(MACRO_NAMES) > $(SIZING_DIR)/units.txt; status=$$?; cat $(SIZING_DIR)/units.txt; exit $$status

$(SIZING_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SIZING_DIR)
	SYNTH_DIR=$(SIZING_DIR) $(SYNTH_TOOL) --no-guess --run-record $(SIZING_DIR)/run.json \
	  -e 'set_keep_hierarchy -all -across' 'source $(SYNTH_SCRIPT)' 'report_cell_usage > $(SIZING_DIR)/cells_by_module.rpt' \
	  > $(SIZING_DIR)/synth.log 2>&1 || (tail -20 $(SIZING_DIR)/synth.log; exit 1)

# an included rule must not become the Makefile's default goal
.DEFAULT_GOAL := $(sizing_default_goal)
