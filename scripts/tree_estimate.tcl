source flow/corners.tcl
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "cts"}]
open_corners $::env(BUILD_DIR)/$stage.odb

# the stage's netlist and its wires for the flat clock tree script: as placement estimates them after
# the tree, which writes a file for each corner (the two are alike), or extracted after routing
if {$stage eq "cts"} {
  estimate_parasitics -placement -spef_file $::env(BUILD_DIR)/cts.spef
  file rename -force $::env(BUILD_DIR)/cts_slow.spef $::env(BUILD_DIR)/cts.spef
  file delete $::env(BUILD_DIR)/cts_fast.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$stage.spef
}
write_verilog -remove_cells $::env(TAP_CELL) $::env(BUILD_DIR)/$stage.v
