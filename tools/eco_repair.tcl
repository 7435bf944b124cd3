# timing repair of an ECO's new logic, sourced by flow/eco.tcl
# laypnr's repair_timing moves and resizes cells on paths that already meet, and ignores dont_touch, so
# -few_cells limits it to the failing paths and -skip_cell_moves keeps every cell in its place; with
# OpenROAD the lines would drop those two options
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -few_cells -skip_cell_moves -skip_pin_swap

unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves
set_dont_use $::env(HOLD_CELLS)
