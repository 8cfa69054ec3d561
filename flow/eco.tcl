source flow/corners.tcl
source flow/eco_route.tcl
source flow/hold.tcl
open_corners $::env(BUILD_DIR)/route.odb
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# extracted wires at both corners, as sign-off reads them; the extractor reorders the routed
# wires and drops the router's patches, and the router then reads them as some 400,000 violations,
# so each wire waits as its net's global wire and is put back afterwards
proc read_extracted {name} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getGlobalWire] ne "NULL"} continue
    [odb::dbWire_create $net 1] append [$net getWire]
    lappend kept $net
  }

  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  set spef $::env(BUILD_DIR)/$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef

  foreach net $kept {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append [$net getGlobalWire]
    odb::dbWire_destroy [$net getGlobalWire]
  }
}

proc report_slack {title} {
  utl::report $title
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# late arrival at every register clock pin, by clock
proc clock_arrivals {} {
  set arrivals [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock_pins -clock $clock] {
      dict set arrivals [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# each signal net's pins, and each cell's master and place
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names [lmap term [$net getITerms] {$term getName}]
    lappend names {*}[lmap term [$net getBTerms] {$term getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

define_process_corner -ext_model_index 0 X
read_extracted eco_before
report_slack "Before the ECO"
set arrivals_before [clock_arrivals]

# routed cells stay where they are, so that only the new buffers are placed; slew is repaired
# first, with a margin, since the extraction's slews exceed the estimates of the stages before
proc lock_placed {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

proc unlock {block names} {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# touched nets: new ones, those whose pins changed, and those of cells resized or moved; their
# wires are routed again
# a resized cell keeps its lock through detailed_placement, so one that grew into its neighbour is freed
# and placed again (two hold buffers of the top, resized from HB1xp67 to BUFx2 side by side)
proc place_changes {block places_before} {
  detailed_placement
  if {![catch {check_placement}]} {
    return
  }
  set freed 0
  dict for {name place} $places_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "LOCKED"} continue
    if {[[$inst getMaster] getName] eq [lindex $place 0]} continue
    $inst setPlacementStatus PLACED
    incr freed
  }
  utl::report "Resized cells placed again after an overlap: $freed"
  detailed_placement
  check_placement
}

proc route_changes {block pins_before places_before} {
  set pins_after [net_pins $block]
  set places_after [cell_places $block]
  set touched [dict create]
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set added 0
  set changed 0
  dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
      incr added
      continue
    }
    if {[dict get $places_before $name] eq $place} continue
    incr changed
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set removed [llength [lmap name [dict keys $places_before] {
    if {[dict exists $places_after $name]} continue
    set name
  }]]
  utl::report "ECO: $added cells added, $changed resized or moved, $removed removed; [dict size $touched] nets touched"
  eco_route [lmap name [dict keys $touched] {$block findNet $name}]
}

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

repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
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
