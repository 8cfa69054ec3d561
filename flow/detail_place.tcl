source flow/open.tcl
open_design $::env(BUILD_DIR)/stitch.odb
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

estimate_parasitics -placement
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_design place
write_def $::env(BUILD_DIR)/place.def

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

# worst paths, and worst between registers: slack, logic depth, start and end; a search frees the
# paths of the one before, so each is reported at once
proc report_paths {args} {
  foreach path [find_timing_paths -path_delay max -sort_by_slack {*}$args] {
    set depth [expr {[llength [get_property $path points]] / 2 - 1}]
    utl::report [format "path %7.1f ps %3d levels %s -> %s" [get_property $path slack] $depth \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_paths -group_path_count 10
report_paths -from [all_registers] -to [all_registers] -group_path_count 5

# size
report_design_area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] && ![string match TAPCELL* [$master getName]]} {
    dict incr flavours $flavour
    incr cells
  }
}
utl::report [format "Utilization %.1f%% of a %.0f um2 core" [expr {100 * $used / $core_area}] $core_area]
utl::report [format "Cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $flavours R] \
  [dict get $flavours L] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
