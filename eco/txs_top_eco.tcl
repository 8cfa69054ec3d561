source flow/corners.tcl
source flow/eco_route.tcl
source flow/hold.tcl
source eco/txs_top_eco_steps.tcl

# the signed-off base database with its sign-off extraction
open_corners $::env(ECO_BASE) 1 $::env(ECO_SDC)
set_dont_use $::env(DONT_USE)
read_spef -corner slow $::env(ECO_BASE_SPEF)
read_spef -corner fast $::env(ECO_BASE_SPEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
keep_spares $block

set eco_ports [eco_ports]
report_port_groups "Port slack before the ECO, in [file tail $::env(ECO_SDC)]"
report_port_registers "Registers of the moved ports before the ECO" $eco_ports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# every cell of the base with its master, place and orientation, for the list of cells touched;
# fill is placed again at the end
set base [cell_states $block]
set handle [open $::env(BUILD_DIR)/eco_base_cells.txt w]
dict for {name state} $base {
  puts $handle [list $name {*}$state]
}
close $handle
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

# the port buffers legalized, every other cell in place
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

# repair, then new and resized cells legalized
repair_edits
set locked [lock_placed $block [dict merge $port_buffers [new_or_resized $block $base]]]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets to route again: the moved ports' nets and every net on a touched cell
set nets [lmap item $moved_ports {[lindex $item 0] getNet}]
lappend nets {*}[nets_of_changes $block $base]
eco_route [lsort -unique $nets]

# the moved nets were repaired on placement estimates, which read some long nets' transitions low
# (178 ps extracted at a moved port buffer's input), so later rounds repair on the extraction, each
# in a session of its own, since one that has repaired reads some new nets on their estimates still
save_and_extract eco_round_0
