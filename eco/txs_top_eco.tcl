source flow/corners.tcl
source flow/pin_order.tcl
source flow/eco_route.tcl
source flow/hold.tcl

# the signed-off base database with its sign-off extraction
open_corners $::env(ECO_BASE) 1 $::env(ECO_SDC)
set_dont_use $::env(DONT_USE)
read_spef -corner slow $::env(ECO_BASE_SPEF)
read_spef -corner fast $::env(ECO_BASE_SPEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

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
set spares [get_cells -quiet spare_*]
if {[llength $spares] == 0} {
  utl::error FLW 706 "The base database holds no spare cells."
}
set_dont_touch $spares
set spare_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend spare_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_nets $spare_nets]
utl::report "Spare cells kept as they are: [llength $spares], with the [llength $spare_nets] nets that they drive"

set eco_ports {}
foreach section [read_pin_order $::env(ECO_PINS)] {
  lappend eco_ports {*}[lindex $section 1]
}
report_port_groups "Port slack before the ECO, in [file tail $::env(ECO_SDC)]"
report_port_registers "Registers of the moved ports before the ECO" $eco_ports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# every cell of the base with its master, place and orientation; fill is placed again at the end
set base {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# pins moved by the base pin order's rules: each section's pins spread evenly over its stretch of
# the side, on the pin layer's tracks
set tech [ord::get_db_tech]
set moved_ports {}
foreach section [read_pin_order $::env(ECO_PINS)] {
  lassign $section header pins
  lassign $header side from to
  if {$side in {west east}} {
    set layer [$tech findLayer $::env(PIN_LAYER_SIDES)]
    set low [$die yMin]
    set high [$die yMax]
    set tracks [[$block findTrackGrid $layer] getGridY]
  } else {
    set layer [$tech findLayer $::env(PIN_LAYER_ENDS)]
    set low [$die xMin]
    set high [$die xMax]
    set tracks [[$block findTrackGrid $layer] getGridX]
  }
  set first [expr {round($low + $from * ($high - $low))}]
  set last [expr {round($low + $to * ($high - $low))}]
  set tracks [lmap track $tracks {
    if {$track < $first || $track > $last} continue
    set track
  }]
  set count [llength $pins]
  if {[llength $tracks] < $count} {
    utl::error FLW 702 "Side $side, $from to $to, has [llength $tracks] tracks for $count pins."
  }

  set width [ord::dbu_to_microns [$layer getWidth]]
  set size [expr {$side in {west east} ? [list [expr {4 * $width}] $width] : [list $width [expr {4 * $width}]]}]
  set step [expr {double([llength $tracks]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set pin [lindex $pins $index]
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      utl::error FLW 703 "The ECO pin order names $pin, which is not a port of [$block getName]."
    }
    set track [ord::dbu_to_microns [lindex $tracks [expr {int(($index + 0.5) * $step)}]]]
    switch $side {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $track] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $track] }
      south { set location [list $track [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $track [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    lappend moved_ports [list $bterm $side]
  }
}
utl::report "Moved [llength $moved_ports] pins to the ECO pin order"

# the buffers between a port and its port buffer, the port buffer last: hold repair can put a buffer
# or a delay cell between the pin and the port buffer
proc port_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {[llength $chain] < 4} {
    set cells [lsort -unique [lmap term [$net getITerms] {
      if {[$term getInst] in $chain} continue
      $term getInst
    }]]
    set cell [lindex $cells 0]
    if {[llength $cells] != 1 || ![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      return {}
    }
    lappend chain $cell
    if {[[$cell getMaster] getName] eq $::env(PORT_BUFFER)} {
      return $chain
    }
    set input [[$cell findITerm A] getNet]
    set net [expr {$input eq $net ? [[$cell findITerm Y] getNet] : $input}]
  }
  return {}
}

# each moved pin's port buffer, and any buffer ahead of it, follows it to the core row or column
# beside the pin
set port_buffers {}
foreach item $moved_ports {
  lassign $item bterm side
  set chain [port_chain $bterm]
  if {![llength $chain]} {
    utl::error FLW 704 "Port [$bterm getName] reaches no single $::env(PORT_BUFFER) through buffers alone."
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  foreach buffer $chain {
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
    switch $side {
      west  { set x [$core xMin] }
      east  { set x [expr {[$core xMax] - $width}] }
      south { set y [$core yMin] }
      north { set y [expr {[$core yMax] - $height}] }
    }
    $buffer setLocation $x $y
    dict set port_buffers [$buffer getName] $buffer
  }
}

# only the port buffers, and later the new and resized cells, are legalized; every other cell
# keeps its place
proc lock_placed {block free} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}
set locked [lock_placed $block $port_buffers]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the edits leave the moved nets' parasitics invalid, which the repair commands refuse (EST-0104):
# every net is estimated to clear that, the extraction is read again, and the moved nets then
# take their estimates from the new placement in place of their stale extracted values
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_BASE_SPEF)
read_spef -corner fast $::env(ECO_BASE_SPEF)
set estimated 0
dict for {name buffer} $port_buffers {
  foreach term [$buffer getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    est::estimate_parasitic_net [get_nets [$net getName]]
    incr estimated
  }
}
utl::report "Parasitics of $estimated moved nets estimated from placement"
report_port_groups "Port slack with the pins and port buffers moved"

# repair of the moved nets; setup is repaired in mode func_eco, with a margin for the estimates of
# the new wires, and hold in both modes. Buffer removal and pin swaps are left out, since they
# change nets without changing a cell and would escape the list of nets that is routed again.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_hold $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]

# new and resized cells legalized
set free $port_buffers
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $base $name] || [lindex [dict get $base $name] 0] ne [[$inst getMaster] getName]} {
    dict set free $name $inst
  }
}
set locked [lock_placed $block $free]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# cells touched, against the base
set touched {}
set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set state [list $master [$inst getLocation] [$inst getOrient]]
  if {![dict exists $base $name]} {
    set kind added
  } elseif {[lindex [dict get $base $name] 0] ne $master} {
    set kind resized
  } elseif {[dict get $base $name] ne $state} {
    set kind moved
  } else {
    continue
  }
  dict incr counts $kind
  lappend touched [list $kind $name $master {*}[$inst getLocation] [$inst getOrient]]
}
dict for {name state} $base {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
    lappend touched [list removed $name {*}$state]
  }
}
utl::report "ECO cells: [dict get $counts added] added, [dict get $counts resized] resized,\
  [dict get $counts moved] moved, [dict get $counts removed] removed"
set handle [open $::env(BUILD_DIR)/eco_cells.txt w]
foreach line $touched {
  puts $handle [join [concat {*}$line] " "]
}
close $handle

# nets to route again: the moved ports' nets and every net on a touched cell; the clock tree is
# frozen, so a clock net among them stops the stage
set nets [lmap item $moved_ports {[lindex $item 0] getNet}]
foreach line $touched {
  lassign $line kind name
  if {$kind eq "removed"} continue
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      utl::error FLW 705 "The ECO touched [$term getName] on clock net [$net getName]."
    }
    lappend nets $net
  }
}
set nets [lsort -unique $nets]
eco_route $nets

# fill, supplies and the final files, as the base's finishing stage writes them
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
save_design final
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(BUILD_DIR)/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef -corner slow $::env(BUILD_DIR)/final.spef
read_spef -corner fast $::env(BUILD_DIR)/final.spef
report_port_groups "Port slack after the ECO, extracted"
report_port_registers "Registers of the moved ports after the ECO" $eco_ports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
