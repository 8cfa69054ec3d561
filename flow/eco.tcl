source flow/corners.tcl
open_corners $::env(BUILD_DIR)/route.odb
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# extracted wires at both corners, as sign-off reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
set spef $::env(BUILD_DIR)/eco_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
utl::report "Before the ECO"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# routed cells stay where they are, so that only the new buffers are placed; slew is repaired
# first, with a margin, since the extraction's slews exceed the estimates of the stages before
set routed {}
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend routed $inst
  }
}

global_route -start_incremental

# a top's trees aligned again to its partitions on the extracted wires: the tree step balanced them
# on placement estimates, which shrink more in the trees than in the trunk to the partitions
if {$::env(PARTITION) ne ""} {
  source flow/clock_tree.tcl
  source flow/clock_align.tcl
  read_partitions
  set trees [lmap name {clock_core_west clock_core_south clock_core_strip} {
    if {[$block findInst ${name}_top] eq "NULL"} continue
    set name
  }]
  set delays [align core_clk $trees {clock_core_leg_0 clock_core_leg_1} extracted]
  incr delays [align ring_clk {clock_ring} {clock_ring_leg_0 clock_ring_leg_1} extracted]
  utl::report "Clock delay buffers added on extracted wires: $delays"

  # 40 ps here, late-derated, is about 36 ps at sign-off: two thirds of the 5% window
  source flow/port_skew.tcl
  set port_leaves [repair_port_skew core_clk 40.0]
  utl::report "Leaf buffers added for port registers: $port_leaves"
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
foreach inst $routed {
  $inst setPlacementStatus PLACED
}

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    incr added
  } elseif {[dict get $existing $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
utl::report "ECO: $added cells added, $resized resized"
global_route -end_incremental

# every signal wire is routed again along the kept guides: with only the new buffers' nets cleared,
# the router took the whole design as unrouted over the old wires and stopped with broken nets
if {$added + $resized > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $::env(BUILD_DIR)/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas
report_design_area

save_design eco
