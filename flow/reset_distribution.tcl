# each partition reset input is fed by a chain of repeaters along the strip's west edge and a buffer
# beside its pin: a single driver for the four pins of a reset, over some 300 um of wire, left the far
# pins and buffers at 250 to 350 ps at SS

proc reset_is_buffer {inst} {
  expr {[string match BUFx* [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"
    && ![regexp {^(clock_|scan_feed_|partition_hop_|reset_|input\d|output\d)} [$inst getName]]}
}

# the path from the driver to a partition pin: across to the trunk beside the column and along it, or
# through the south band for a driver west of the column's east edge, as the scan feed-throughs run
proc reset_path {from to trunk_x band_y column_east} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  if {$from_x >= $column_east} {
    return [list $from [list $trunk_x $from_y] [list $trunk_x $to_y]]
  }
  list $from [list $from_x $band_y] [list $trunk_x $band_y] [list $trunk_x $to_y]
}

proc path_length {path} {
  set length 0
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    incr length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  return $length
}

# the point at a distance along a path
proc path_point {path distance} {
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set fraction [expr {double($distance) / max($length, 1)}]
      return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $length}]
  }
  lindex $path end
}

proc place_reset_cell {master name point} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign $point x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}] \
    [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setPlacementStatus PLACED
  return $inst
}

set reset_block [ord::get_db_block]
set reset_master [[ord::get_db] findMaster $::env(RESET_BUFFER)]
set reset_spacing [ord::microns_to_dbu $::env(RESET_SPACING)]
set reset_partitions [lmap inst [$reset_block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
  set inst
}]
if {![llength $reset_partitions]} {
  utl::error FLW 830 "No partition $::env(PARTITION) in the design."
}
set reset_core [$reset_block getCoreArea]
set column_east [tcl::mathfunc::max {*}[lmap inst $reset_partitions {[$inst getBBox] xMax}]]
set trunk_x [expr {$column_east + [ord::microns_to_dbu 3.0]}]
set band_y [expr {[$reset_core yMin] + [ord::microns_to_dbu 6.0]}]
set reset_repeaters 0

foreach pin_name {core_rst_n ring_rst_n} {
  set pins [lmap inst $reset_partitions {$inst findITerm $pin_name}]
  if {[lsearch $pins NULL] >= 0} {
    utl::error FLW 831 "A partition has no $pin_name pin."
  }

  # buffers that placement put between the source and the pins go, their other loads moving to their input
  foreach pin $pins {
    while 1 {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        utl::error FLW 832 "[[$pin getInst] getName]/$pin_name has no net."
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        utl::error FLW 833 "The net [$net getName] at [[$pin getInst] getName]/$pin_name has no driver."
      }
      set buffer [$driver getInst]
      if {![reset_is_buffer $buffer] || [llength [$net getBTerms]]} break
      set input [[$buffer findITerm A] getNet]
      set loads [lmap term [$net getITerms] {
        if {[$term getInst] eq $buffer} continue
        set term
      }]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      foreach term $loads {
        $term connect $input
      }
    }
  }
  set source [[lindex $pins 0] getNet]
  foreach pin $pins {
    if {[$pin getNet] ne $source} {
      utl::error FLW 834 "$pin_name of [[$pin getInst] getName] is not on [$source getName], the net of the other\
        partitions."
    }
  }
  set driver [[$source getFirstOutput] getInst]
  set box [$driver getBBox]
  set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  # pins north and south of the driver get a chain each, out to the farthest of them
  set branches [dict create north {} south {}]
  foreach pin $pins {
    set box [$pin getBBox]
    set to [list [$box xCenter] [$box yCenter]]
    set path [reset_path $from $to $trunk_x $band_y $column_east]
    set side [expr {[lindex $to 1] >= [lindex [lindex $path end-1] 1] ? "north" : "south"}]
    dict lappend branches $side [list $pin $to $path [path_length $path]]
  }
  dict for {side entries} $branches {
    if {![llength $entries]} continue
    set entries [lsort -integer -index 3 $entries]
    lassign [lindex $entries end] -> -> far_path far_length

    # repeaters every RESET_SPACING along the path to the farthest pin from one beside the driver, which
    # keeps the long wires off the distribution register's net, and none within half a spacing of the pin
    set chain_nets {}
    set net $source
    for {set distance 0} {$distance < $far_length - $reset_spacing / 2} {incr distance $reset_spacing} {
      set point [path_point $far_path $distance]
      set repeater [place_reset_cell $reset_master reset_${pin_name}_${side}_$reset_repeaters $point]
      [$repeater findITerm A] connect $net
      set net [odb::dbNet_create $reset_block reset_${pin_name}_${side}_${reset_repeaters}_out]
      [$repeater findITerm Y] connect $net
      lappend chain_nets [list $distance $net]
      incr reset_repeaters
    }

    # a buffer beside each pin, outside the partition, fed from the last repeater short of it
    foreach entry $entries {
      lassign $entry pin to path length
      set feed $source
      foreach item $chain_nets {
        if {[lindex $item 0] < $length} {
          set feed [lindex $item 1]
        }
      }
      set inst [$pin getInst]
      set box [$inst getBBox]
      lassign $to x y
      set step [ord::microns_to_dbu 2.0]
      set sides [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
      switch [lindex [lsort -integer -stride 2 -index 0 $sides] 1] {
        west  { set x [expr {[$box xMin] - $step}] }
        east  { set x [expr {[$box xMax] + $step}] }
        south { set y [expr {[$box yMin] - $step}] }
        north { set y [expr {[$box yMax] + $step}] }
      }
      set buffer [place_reset_cell $reset_master reset_[$inst getName]_${pin_name}_buffer [list $x $y]]
      $pin disconnect
      [$buffer findITerm A] connect $feed
      set net [odb::dbNet_create $reset_block reset_[$inst getName]_$pin_name]
      [$buffer findITerm Y] connect $net
      $pin connect $net
      incr reset_repeaters
    }
  }
}
utl::report "Reset distribution: $reset_repeaters repeaters and pin buffers"

# transitions at the slow corner on placement estimates, at the pins and at every repeater input
estimate_parasitics -placement
foreach inst [$reset_block getInsts] {
  if {![string match reset_* [$inst getName]]} continue
  set pin [get_pins [$inst getName]/A]
  utl::report [format "Reset repeater %s input: %.1f ps" [$inst getName] [get_property $pin slew_max]]
}
foreach inst $reset_partitions {
  foreach pin_name {core_rst_n ring_rst_n} {
    utl::report [format "Reset pin %s/%s: %.1f ps" [$inst getName] $pin_name \
      [get_property [get_pins [$inst getName]/$pin_name] slew_max]]
  }
}
