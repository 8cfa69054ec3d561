# hold repair may take the kit's delay cells, which the dont-use list keeps out of synthesis and of
# every other repair; with BUFx2 alone the partition took some 2,200 hold buffers
proc repair_hold {margin args} {
  set cells [get_lib_cells [lmap name $::env(HOLD_CELLS) {string cat */ $name}]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $cells
}
