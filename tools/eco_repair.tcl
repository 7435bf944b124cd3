# timing repair of an ECO's new logic, sourced by flow/eco.tcl
# laypnr's repair_timing moves and resizes cells on paths that already meet, and ignores dont_touch, so
# -few_cells limits it to the failing paths and -skip_cell_moves keeps every cell in its place; with
# OpenROAD the procedures would drop those two options
proc eco_repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -few_cells -skip_cell_moves -skip_pin_swap
}

proc eco_repair_hold {margin} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $margin -skip_cell_moves
  set_dont_use $::env(HOLD_CELLS)
}
