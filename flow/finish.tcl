source flow/corners.tcl
open_corners $::env(BUILD_DIR)/eco.odb
set block [ord::get_db_block]

# fill cells in every gap of every row, taps kept
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# the database and the DEF before extraction, which drops the router's patches
save_design final
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(BUILD_DIR)/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef

# utilization as sign-off counts it: cells, taps and macros over the core, fill left out
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
utl::report [format "Utilization %.1f%% of a %.0f um2 core" [expr {100 * $used / $core_area}] $core_area]
