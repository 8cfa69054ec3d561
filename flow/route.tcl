source flow/corners.tcl
source flow/hold.tcl
open_corners $::env(BUILD_DIR)/cts.odb
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports scan_en]

# global route; an overflow stops the run here, before detailed routing
set_global_routing_layer_adjustment M2-$::env(ROUTING_TOP_LAYER) $::env(ROUTING_ADJUSTMENT)

# the global router blocks its top layer over every block whose abstract blocks the layer below,
# so at the top no wire could cross a partition on M7; the router gets the next layer up with no
# capacity, and the range is set back before detailed routing
if {$::env(PARTITION) ne ""} {
  set tech [ord::get_db_tech]
  set above [$tech findRoutingLayer [expr {[[$tech findLayer $::env(ROUTING_TOP_LAYER)] getRoutingLevel] + 1}]]
  set_routing_layers -signal M2-[$above getName] -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment [$above getName] 1.0
}
global_route -congestion_report_file $::env(BUILD_DIR)/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair on the global route's parasitics, the changed nets routed again; extraction reads long
# nets on M4 up to 40% slower than the global route, so slew is repaired with a margin
global_route -start_incremental

# the top's scan feed repeaters were kept from repair on placement estimates only; repair_design
# stops (RSZ-3006) rather than buffer a net whose only load is dont_touch
unset_dont_touch [get_cells -quiet scan_feed_*]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/global_route_repair_congestion.rpt
estimate_parasitics -global_routing
report_clock_tree
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set_routing_layers -signal M2-$::env(ROUTING_TOP_LAYER) -clock $::env(CLOCK_LAYERS)
save_design global_route

# the kit's technology LEF has no antenna rules and its cells no antenna areas, so there is
# nothing to repair and no diode cell to repair with; the check only confirms that
check_antennas -report_file $::env(BUILD_DIR)/antennas.rpt

detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

check_antennas
report_design_area

save_design route
