source flow/pin_order.tcl

# worst setup slack (slow corner) and hold slack (fast corner) of each port group
proc report_port_groups {title} {
  utl::report $title
  foreach {group pattern} {
    "DP ingress" {dp*_valid dp*_data* dp*_ctrl*}
    "DP ready" dp*_ready
    "bulk ingress" {bulk_valid bulk_queue* bulk_first bulk_last bulk_data*}
    "bulk ready" bulk_ready*
    egress egress_*
    "credit return" credit_return
  } {
    set ports [get_ports $pattern]
    set setup [tcl::mathfunc::min {*}[lmap port $ports {get_property $port slack_max}]]
    set hold [tcl::mathfunc::min {*}[lmap port $ports {get_property $port slack_min}]]
    utl::report [format "  %-14s %4d ports  setup %7.1f ps  hold %7.1f ps" $group [llength $ports] $setup $hold]
  }
}

# clock arrival at the registers behind the moved ports, late at the slow corner
proc report_port_registers {title ports} {
  set registers [lmap cell [get_cells -of_objects [concat \
    [get_fanin -to [get_ports $ports] -startpoints_only -flat] \
    [get_fanout -from [get_ports $ports] -endpoints_only -flat]]] {get_full_name $cell}]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $registers} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 701 "No register clock pin behind the moved ports."
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  utl::report [format "%s: %d registers, clock arrival %.1f to %.1f ps, mean %.1f ps" $title \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean]
}

# the spare cells stay fixed, and neither they nor the nets that they drive are resized, buffered
# or reconnected, so that the revision keeps every spare of the base for a later metal change
proc keep_spares {block} {
  set spares [get_cells -quiet spare_*]
  if {[llength $spares] == 0} {
    utl::error FLW 706 "The database holds no spare cells."
  }
  set_dont_touch $spares
  set ::spare_nets {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend ::spare_nets [[$iterm getNet] getName]
      }
    }
  }
  set_dont_touch [get_nets $::spare_nets]
  utl::report "Spare cells kept as they are: [llength $spares], with the [llength $::spare_nets] nets that they drive"
}

# the ports that the ECO pin order moves
proc eco_ports {} {
  set ports {}
  foreach section [read_pin_order $::env(ECO_PINS)] {
    lappend ports {*}[lindex $section 1]
  }
  return $ports
}

# cells outside a set locked, so that legalization moves only that set
proc lock_placed {block free} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}
# repair of the edited nets; setup is repaired in mode func_eco, with a margin for the estimates of
# the new wires, and hold in both modes. Buffer removal and pin swaps are left out, since they
# change nets without changing a cell and would escape the list of nets that is routed again.
proc repair_edits {} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
  repair_hold $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
  set_case_analysis 0 [get_ports scan_en]
}

# every cell with its master, place and orientation, fill left out
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# cells added or resized against a state: these are legalized, every other cell keeps its place
proc new_or_resized {block states} {
  set free [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $states $name] || [lindex [dict get $states $name] 0] ne [[$inst getMaster] getName]} {
      dict set free $name $inst
    }
  }
  return $free
}

# the nets on every cell that differs from a state; the clock tree is frozen, so a clock net among
# them stops the stage
proc nets_of_changes {block states} {
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[dict exists $states $name] && [dict get $states $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK"} {
        utl::error FLW 705 "The ECO touched [$term getName] on clock net [$net getName]."
      }
      lappend nets $net
    }
  }
  return $nets
}

# pins over the transition that the repair aims at, the constraints' limit less the margin, on the
# extracted wires
set handle [open $::env(ECO_SDC)]
if {![regexp -line {^\s*set_max_transition\s+(\S+)\s+\[current_design\]} [read $handle] -> ::slew_limit]} {
  utl::error FLW 708 "[file tail $::env(ECO_SDC)] sets no transition limit on the design."
}
close $handle

# pins on the spares' nets, which the ECO keeps as they are, are listed but not counted
proc report_slews {title} {
  set limit [expr {$::slew_limit * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
  set over {}
  set kept 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set net [get_nets -quiet -of_objects $pin]
    set spare [expr {[llength $net] == 1 && [get_full_name $net] in $::spare_nets}]
    incr kept $spare
    lappend over [list [get_full_name $pin] $slew [expr {$spare ? "(spare net, kept)" : ""}]]
  }
  utl::report [format "%s: %d pins over %.1f ps of transition, %d of them on spare nets" $title [llength $over] \
    $limit $kept]
  foreach item [lsort -real -decreasing -index 1 $over] {
    utl::report [format "  %-40s %6.1f ps %s" {*}$item]
  }
  return [expr {[llength $over] - $kept}]
}

# the routed database is saved before the extraction, which reorders the routed wires and drops
# the router's patches
proc save_and_extract {stage} {
  save_design $stage
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$stage.spef
}
