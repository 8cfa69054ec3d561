source flow/corners.tcl
source flow/eco_route.tcl
source flow/hold.tcl
source flow/eco_steps.tcl
open_corners $::env(BUILD_DIR)/route.odb 1 [port_hold_sdc]
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
read_extracted eco_before
report_slack "Before the ECO"
set arrivals_before [clock_arrivals]

# routed cells stay where they are, so that only the new buffers are placed; slew is repaired
# first, with a margin, since the extraction's slews exceed the estimates of the stages before
set routed [lock_placed $block]
set pins_before [net_pins $block]
set places_before [cell_places $block]

global_route -start_incremental

# a top's trees aligned again to its partitions on the extracted wires: the tree step balanced them
# on placement estimates, which shrink more in the trees than in the trunk to the partitions
if {$::env(PARTITION) ne ""} {
  source flow/clock_tree.tcl
  source flow/clock_align.tcl
  read_partitions
  set trees [lmap name {clock_core_west clock_core_south clock_core_strip clock_core_egress} {
    if {[$block findInst ${name}_top] eq "NULL"} continue
    set name
  }]
  # the partitions hang on the core trunk's taps in the pair channels: a delay buffer ahead of each
  # tap, should the partitions read early against the top's trees on the extracted wires
  set legs [lmap name {clock_core_tap_0 clock_core_tap_1} {
    if {[$block findInst $name] eq "NULL"} {
      error "flow/eco.tcl: the core trunk's tap $name is missing"
    }
    set name
  }]
  set delays [align core_clk $trees $legs extracted]
  incr delays [align ring_clk {clock_ring} {clock_ring_leg_0 clock_ring_leg_1} extracted]
  utl::report "Clock delay buffers added on extracted wires: $delays"

  # 45 ps here, late-derated, is about 41 ps at sign-off, three quarters of the 5% window: a leaf
  # hung for a register inside it gains less than the new wire's load costs the branch it joins
  source flow/port_skew.tcl
  set port_leaves [repair_port_skew core_clk 45.0 30.0]
  utl::report "Leaf buffers added for port registers: $port_leaves"

  # 55 ps on the extracted wires leaves the rerouted nets some room under the limit of 60
  source flow/clock_slew.tcl
  set slew_repeaters [repair_clock_slew clock_ring_* 55.0]
  utl::report "Clock repeaters added for slew: $slew_repeaters"
}

repair_slew $::env(ECO_SLEW_MARGIN)
repair_hold $::env(ECO_HOLD_MARGIN)
place_changes $block $places_before

route_changes $block $pins_before $places_before
unlock $block $routed
check_antennas
report_design_area

# clock arrivals moved by the new cells and wires, extracted again
read_extracted eco_after
report_slack "After the ECO"

# a second round on the wires as routed: the first timed the new clock buffers' nets before they
# had wires, so a register behind them can come out later than it saw (-13.3 ps of hold on one scan
# input of the top), and a port leaf hung on a distant ancestor reached 150 ps of slew
set clock_misses [expr {$::env(PARTITION) ne "" ? [clock_loads_over clock_* 57.0] : 0}]
set realigned {}
if {$::env(PARTITION) ne ""} {
  set realigned [realign core_clk $trees]
  lappend realigned {*}[realign ring_clk {clock_ring}]
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0 || $clock_misses > 0 || [llength $realigned] > 0} {
  set routed [lock_placed $block]
  set pins_before [net_pins $block]
  set places_before [cell_places $block]
  global_route -start_incremental
  foreach {inst size} $realigned {
    replace_cell $inst $size
    [$block findInst $inst] setPlacementStatus PLACED
  }
  if {$clock_misses > 0} {
    utl::report "Clock repeaters added for slew on the routed wires: [repair_clock_slew clock_* 57.0]"
  }
  repair_hold $::env(ECO_HOLD_MARGIN)
  place_changes $block $places_before
  route_changes $block $pins_before $places_before
  unlock $block $routed
  read_extracted eco_after
  report_slack "After the second round"
}
set arrivals_after [clock_arrivals]
dict for {clock arrivals} $arrivals_before {
  set largest 0.0
  set worst ""
  set compared 0
  dict for {pin arrival} $arrivals {
    if {![dict exists $arrivals_after $clock $pin]} continue
    incr compared
    set shift [expr {[dict get $arrivals_after $clock $pin] - $arrival}]
    if {abs($shift) > abs($largest)} {
      set largest $shift
      set worst $pin
    }
  }
  if {$compared == 0} {
    utl::error FLW 611 "No register clock pin of $clock is timed both before and after the ECO."
  }
  utl::report [format "%s: clock arrival at SS moved by at most %+.1f ps (%s), %d register clock pins compared" \
    $clock $largest [expr {$worst eq "" ? "no change" : $worst}] $compared]
}

save_design eco
