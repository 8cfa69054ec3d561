# the repair ECO's steps, shared by its first session (flow/eco.tcl) and its slew rounds
# (flow/eco_slew.tcl)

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

# the constraints that the ECO repairs to. A top's port budgets count from the register at the mean
# clock arrival, which the SDC picks among the registers that a session holds: in the ECO the top's
# own and one clock pin of each partition's view, in flat timing every register of the partitions too,
# whose pick arrives earlier at FF. So the ECO repairs port hold with each port delay's -min lowered by
# ECO_PORT_HOLD_ALLOWANCE ps in a copy of the constraints; sign-off and the own checks read the
# committed constraints, and the flat timing check judges what the allowance gives
proc port_hold_sdc {} {
  set allowance $::env(ECO_PORT_HOLD_ALLOWANCE)
  if {![string is double -strict $allowance] || $allowance < 0} {
    utl::error FLW 615 "ECO_PORT_HOLD_ALLOWANCE is $allowance, not a delay of 0 ps or more."
  }
  if {$allowance == 0} {
    return $::env(SDC)
  }
  set handle [open $::env(SDC)]
  set lines [split [read $handle] "\n"]
  close $handle
  set lowered 0
  set copy {}
  foreach line $lines {
    if {[regexp {^\s*set_(input|output)_delay\s} $line]
        && [regsub {\s-min\s+(\S+)} $line " -min \[expr {\\1 - $allowance}\]" line]} {
      incr lowered
    }
    lappend copy $line
  }
  if {$lowered == 0} {
    utl::error FLW 616 "[file tail $::env(SDC)] sets no port delay with -min, which the allowance would lower."
  }
  set sdc $::env(BUILD_DIR)/eco_ports.sdc
  set handle [open $sdc w]
  puts -nonewline $handle [join $copy "\n"]
  close $handle
  utl::report "Port hold: $lowered port delays' -min lowered by $allowance ps for the repair"
  return $sdc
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

# routed cells locked, so that only new and resized cells are placed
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

# slew repair with the hold cells kept at their size: resized to a buffer, a hold cell that drives a
# long wire loses the delay that hold repair put there (the top's bulk data inputs read -2.9 ps of
# flat hold at FF after their hold cells became BUFx2), while a buffer after it keeps that delay
proc repair_slew {margin} {
  set holds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(HOLD_CELLS) && ![$inst isDoNotTouch]} {
      lappend holds [$inst getName]
    }
  }
  utl::report "Slew repair: [llength $holds] hold cells kept at their size"
  if {[llength $holds] > 0} {
    set_dont_touch [get_cells $holds]
  }
  repair_design -slew_margin $margin
  if {[llength $holds] > 0} {
    unset_dont_touch [get_cells $holds]
  }
}
