source flow/corners.tcl
source flow/clock_tree.tcl
source flow/hold.tcl
open_corners $::env(BUILD_DIR)/place.odb 0
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

# the scan enable stays free in repair, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# scan enable: buffer_ports skips an input under case analysis, which left its loads on the pin
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
insert_buffer -net scan_en -buffer_cell $::env(PORT_BUFFER) -buffer_name scan_en_buffer -net_name scan_en_buffered \
  -location [list [ord::dbu_to_microns [$pin xCenter]] [expr {[ord::dbu_to_microns [$pin yMax]] + 1.0}]]
estimate_parasitics -placement
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN)

# the partitions, and their own insertion as their slow view gives it
source flow/clock_align.tcl
read_partitions

# root buffers beside the clock pins
set trunk [$db findMaster $::env(CTS_TRUNK_BUFFER)]
set core [$block getCoreArea]
foreach clock {core_clk ring_clk} {
  set port [$block findNet $clock]
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set root [add_clock_buffer $trunk clock_[string map {_clk {}} $clock]_root [$pin xCenter] [expr {[$pin yMax] + [ord::microns_to_dbu 2.0]}]]
  set net [[$root findITerm Y] getNet]
  foreach load [$port getITerms] {
    $load disconnect
    $load connect $net
  }
  [$root findITerm A] connect $port
  set roots($clock) $root
}

# output port buffers beside their pins
source flow/port_buffers.tcl
move_output_port_buffers $block

# scan feed-throughs between the south pins and the partitions' east pins: the global router takes
# no wire over the partitions (on any layer), so these nets run along the south band and up the
# strip's west edge; the buffers that placement put on the straight line go, and repeaters that
# repair may not remove stand on that path
proc feed_path {from to} {
  global core column_east column_south
  set band_y [expr {[$core yMin] + [ord::microns_to_dbu 6.0]}]
  set edge_x [expr {$column_east + [ord::microns_to_dbu 4.0]}]
  lassign $from from_x from_y
  lassign $to to_x to_y
  if {$from_y > $column_south && $to_y > $column_south} {
    return [list $from [list $edge_x $from_y] [list $edge_x $to_y] $to]
  } elseif {$from_y < $to_y} {
    return [list $from [list $from_x $band_y] [list $edge_x $band_y] [list $edge_x $to_y] $to]
  }
  list $from [list $edge_x $from_y] [list $edge_x $band_y] [list $to_x $band_y] $to
}

# points every spacing along a path, none within half a spacing of its end
proc points_along {path spacing} {
  set points {}
  set travelled 0
  set next $spacing
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $travelled + $length} {
      set fraction [expr {double($next - $travelled) / max($length, 1)}]
      lappend points [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
      incr next $spacing
    }
    incr travelled $length
  }
  set last [expr {$next - $spacing}]
  if {[llength $points] > 0 && $travelled - $last < $spacing / 2} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

proc is_repeater {inst} {
  expr {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" && [llength [$inst getITerms]] <= 4
    && ![regexp {^(input|output)\d+$} [$inst getName]]}
}

set feed_master [$db findMaster $::env(FEED_BUFFER)]
set feed_spacing [ord::microns_to_dbu $::env(FEED_SPACING)]
set column_east [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] xMax}]]
set column_south [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set feeds 0
set nets 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name] || [$iterm getNet] eq "NULL"} continue

    # the partition pin and the driver or the single load at the far end, repeaters between them removed
    if {[$iterm getIoType] eq "INPUT"} {
      set load $iterm
      while 1 {
        set net [$load getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || ![is_repeater [$driver getInst]]} break
        set source [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        $load connect $source
      }
      if {$driver eq "NULL"} continue
      set source [$load getNet]
      set far [load_location $driver]
    } else {
      set source [$iterm getNet]
      while 1 {
        set loads [lmap term [$source getITerms] {
          if {$term eq $iterm} continue
          set term
        }]
        if {[llength $loads] != 1 || [llength [$source getBTerms]] > 0 || ![is_repeater [[lindex $loads 0] getInst]]} break
        set repeater [[lindex $loads 0] getInst]
        set output [[$repeater findITerm Y] getNet]
        set moved [lmap term [$output getITerms] {
          if {[$term getInst] eq $repeater} continue
          set term
        }]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $output
        foreach term $moved {
          $term connect $source
        }
      }
      if {[llength $loads] != 1} continue
      set load [lindex $loads 0]
      set far [load_location $load]
    }
    set near [load_location $iterm]
    set path [expr {[$iterm getIoType] eq "INPUT" ? [feed_path $far $near] : [feed_path $near $far]}]

    # repeaters from the driver's end
    $load disconnect
    set net $source
    foreach point [points_along $path $feed_spacing] {
      lassign [clear_of_macros {*}$point] x y
      set buffer [odb::dbInst_create $block $feed_master scan_feed_$feeds]
      $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$feed_master getWidth], $x))}] \
        [expr {max([$core yMin], min([$core yMax] - [$feed_master getHeight], $y))}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block scan_feed_${feeds}_out]
      [$buffer findITerm Y] connect $net
      incr feeds
    }
    $load connect $net
    incr nets
  }
}

# placement's slew repair may already have buffered the nets from one partition to another; its
# buffers go, so that the repeaters below stand on the path along the column
set buffered [lmap net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock] || [llength [$net getITerms]] != 2
    || [llength [$net getBTerms]]} continue
  set net
}]
set unbuffered 0
foreach net $buffered {
  set chain {}
  set end $net
  while 1 {
    set terms [$end getITerms]
    if {[llength $terms] != 2 || [llength [$end getBTerms]]} break
    set load [lindex [lmap term $terms {if {$term eq [$end getFirstOutput]} continue; set term}] 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]] || ![is_repeater $inst]
      || [string match scan_feed_* [$inst getName]]} break
    lappend chain $inst
    set end [[$inst findITerm Y] getNet]
  }
  if {![llength $chain] || ![[[$load getInst] getMaster] isBlock] || [$load getIoType] ne "INPUT"} continue
  $load disconnect
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  $load connect $net
  incr unbuffered
}
utl::report "Partition-to-partition nets freed of placement's buffers: $unbuffered"

# partition-to-partition nets (the ring from stream 1 to stream 2 runs 136 um up the column's east
# edge, undriven on the way) get repeaters every HOP_SPACING um on the same path: each partition's view
# lumps the wire that its output drives into a load, and the long wire read 17.8 ps slower in flat
# timing than through the views
set hop_master [$db findMaster $::env(PORT_BUFFER)]
set hop_spacing [ord::microns_to_dbu $::env(HOP_SPACING)]
set hops 0
set hop_nets 0
foreach net [$block getNets] {
  set terms [$net getITerms]
  if {[llength $terms] != 2 || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [lmap term $terms {if {![[[$term getInst] getMaster] isBlock]} continue; set term}]] != 2} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set load [lindex [lmap term $terms {if {$term eq $driver} continue; set term}] 0]
  set path [feed_path [load_location $driver] [load_location $load]]
  set points [points_along $path $hop_spacing]
  if {![llength $points]} continue
  $load disconnect
  set source $net
  foreach point $points {
    lassign [clear_of_macros {*}$point] x y
    set buffer [odb::dbInst_create $block $hop_master partition_hop_$hops]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$hop_master getWidth], $x))}] \
      [expr {max([$core yMin], min([$core yMax] - [$hop_master getHeight], $y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block partition_hop_${hops}_out]
    [$buffer findITerm Y] connect $source
    incr hops
  }
  $load connect $source
  incr hop_nets
}
source flow/reset_distribution.tcl

# synthesis gives each tie value one cell, whose net to the partitions' tied stream_id pins read up to
# 238 ps at SS, and repair leaves tie nets alone; every tied load gets a tie cell of its own beside it.
# The spares' tie cells are held, or each spare input would get a clone of its cluster's tie cell.
set spare_ties [get_cells -quiet {spare_*_TIELO* spare_*_TIEHI*}]
set_dont_touch $spare_ties
foreach tie [list $::env(TIE_HIGH) $::env(TIE_LOW)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}
unset_dont_touch $spare_ties
global_connect
set_dont_touch [get_cells scan_feed_*]
if {$hops} {
  set_dont_touch [get_cells partition_hop_*]
}
utl::report "Scan feed-throughs: $feeds repeaters on $nets nets"
utl::report "Partition-to-partition repeaters: $hops on $hop_nets nets"
detailed_placement
estimate_parasitics -placement

# clock buffers from here on move off a macro to its nearest edge that is inside the core: moved
# north, a branch buffer whose registers stand in the channel between the bulk SRAMs was put above
# the SRAM, 80 um from them
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 1.5]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set moves [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move distance new_x new_y
      if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
        set x $new_x
        set y $new_y
        break
      }
    }
  }
  list $x $y
}

# loads are split as by the tree script, except that a part with a full group of loads on each side
# of a macro, level with it, is first parted at the macro: the strip's registers west of the bulk
# SRAMs and those between them shared branches across an SRAM (wires of up to 43 um, every buffer at
# its largest), and read up to 30 ps after the rest of the strip
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc split_loads {loads limit span} {
  set points [lmap load $loads {concat [list $load] [load_location $load]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set south [tcl::mathfunc::min {*}$ys]
  set north [tcl::mathfunc::max {*}$ys]
  if {[llength $loads] <= $limit && $east - $west + $north - $south <= [ord::microns_to_dbu $span]} {
    return [list $loads]
  }
  foreach box $::macro_boxes {
    lassign $box macro_west macro_south macro_east macro_north
    if {$macro_west <= $west || $macro_east >= $east || $macro_north <= $south || $macro_south >= $north} continue
    set parts {west {} east {} beyond {}}
    foreach point $points {
      lassign $point load x y
      if {$y < $macro_south || $y > $macro_north} {
        dict lappend parts beyond $load
      } elseif {2 * $x < $macro_west + $macro_east} {
        dict lappend parts west $load
      } else {
        dict lappend parts east $load
      }
    }
    if {[llength [dict get $parts west]] < $limit || [llength [dict get $parts east]] < $limit} continue
    set result {}
    dict for {side part} $parts {
      if {[llength $part]} {
        lappend result {*}[split_loads $part $limit $span]
      }
    }
    return $result
  }
  set sorted [lmap point [lsort -integer -index [expr {$east - $west >= $north - $south ? 1 : 2}] $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_loads [lrange $sorted $half end] $limit $span]
}

set column [list [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]] \
  [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]] \
  [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] xMax}]] \
  [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]]
lassign $column column_west column_south column_east column_north
set band_x [expr {([$core xMin] + $column_west) / 2}]

# ring clock: a comb along the west band to the pair channels, east along each to a tap beside the
# two clock pins that face each other there
proc comb {clock prefix source offset} {
  global partitions trunk band_x
  set taps {}
  foreach {south north} $partitions {
    set pins [list [$south findITerm $clock] [$north findITerm $clock]]
    set x [expr {round([mean [lmap pin $pins {lindex [load_location $pin] 0}]])}]
    set y [expr {round([mean [lmap pin $pins {lindex [load_location $pin] 1}]])}]
    lappend taps [list $x $y $pins]
  }
  set middle_y [expr {round([mean [lmap tap $taps {lindex $tap 1}]])}]
  set spine [add_clock_buffer $trunk ${prefix}_trunk [expr {$band_x + $offset}] $middle_y]
  [$spine findITerm A] connect $source
  set index 0
  foreach tap $taps {
    lassign $tap x y pins
    set leg [add_clock_buffer $trunk ${prefix}_leg_$index [expr {$band_x + $offset}] $y]
    [$leg findITerm A] connect [[$spine findITerm Y] getNet]
    set buffer [add_clock_buffer $trunk ${prefix}_tap_$index $x $y]
    [$buffer findITerm A] connect [[$leg findITerm Y] getNet]
    foreach pin $pins {
      $pin disconnect
      $pin connect [[$buffer findITerm Y] getNet]
    }
    incr index
  }
  return $spine
}

# core clock: a trunk from the root north along the west band and east along the middle channel to
# a centre buffer midway between the two pair channels. The centre drives a tap in each pair channel
# by one vertical wire on M7 over streams 1 and 2, and the tops of the top's own trees. Every
# register of the hierarchy parts from every other at the centre or below it, and two partitions'
# paths differ only by their branch of the H. Driven from the centre directly, the partitions' clock
# pins saw 89 to 93 ps of slew at the tree stage; a tap beside them costs about as much unshared
# delay as the wire it relieves.
set pins [lmap inst $partitions {$inst findITerm core_clk}]
set center_x [expr {round([mean [lmap pin $pins {lindex [load_location $pin] 0}]])}]
set middle_y [expr {round([mean [lmap pin $pins {lindex [load_location $pin] 1}]])}]
lassign [$roots(core_clk) getLocation] root_x root_y
set trunk_path [list [list $root_x $root_y] [list $band_x $root_y] [list $band_x $middle_y] [list $center_x $middle_y]]
set source [[$roots(core_clk) findITerm Y] getNet]
set repeaters 0
foreach point [points_along $trunk_path [ord::microns_to_dbu $::env(CTS_TRUNK_SPACING)]] {
  set buffer [add_clock_buffer $trunk clock_core_trunk_$repeaters {*}$point]
  [$buffer findITerm A] connect $source
  set source [[$buffer findITerm Y] getNet]
  incr repeaters
}
set center [add_clock_buffer [$db findMaster $::env(CTS_CENTER_BUFFER)] clock_core_center $center_x $middle_y]
[$center findITerm A] connect $source
set center_net [[$center findITerm Y] getNet]
set index 0
foreach {south north} $partitions {
  set pair [list [$south findITerm core_clk] [$north findITerm core_clk]]
  set tap [add_clock_buffer [$db findMaster $::env(CTS_CENTER_BUFFER)] clock_core_tap_$index $center_x \
    [expr {round([mean [lmap pin $pair {lindex [load_location $pin] 1}]])}]]
  [$tap findITerm A] connect $center_net
  foreach pin $pair {
    $pin disconnect
    $pin connect [[$tap findITerm Y] getNet]
  }
  incr index
}
utl::report [format "Core clock trunk: %d repeaters, centre at %.1f %.1f um" $repeaters \
  [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $middle_y]]

# the top's registers in three trees that stay off the partitions: the west band, the south band
# and the strip, the few in the channels and the north band with the nearer of the west band and
# the strip; each SRAM clock pin has a driver of its own, in parallel with its tree's leaves
set sram_driver [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set groups {west {} south {} strip {} egress {}}
set extras {west {} south {} strip {} egress {}}

# the egress and credit registers stand in a grid that the floorplan spreads over the strip's
# north-east corner for the ECO's pins; at that density their branches of the strip's tree read 20 to
# 30 ps after the rest with every buffer at its largest, so the registers in the grid's box get a tree
# of their own, which the alignment below can delay apart from the strip
set egress_registers [get_cells -of_objects [concat [get_fanin -to [get_ports egress_*] -startpoints_only -flat] \
  [get_fanout -from [get_ports credit_return] -endpoints_only -flat]]]
set egress_boxes [lmap cell $egress_registers {[sta::sta_to_db_inst $cell] getBBox}]
set egress_box [list [tcl::mathfunc::min {*}[lmap box $egress_boxes {$box xMin}]] \
  [tcl::mathfunc::min {*}[lmap box $egress_boxes {$box yMin}]] \
  [tcl::mathfunc::max {*}[lmap box $egress_boxes {$box xMax}]] \
  [tcl::mathfunc::max {*}[lmap box $egress_boxes {$box yMax}]]]
utl::report [format "Egress grid: %d registers in %.1f %.1f %.1f %.1f um" [llength $egress_registers] \
  {*}[lmap value $egress_box {ord::dbu_to_microns $value}]]

proc region {x y} {
  global column_west column_south column_east egress_box
  lassign $egress_box egress_west egress_south egress_east egress_north
  if {$x >= $egress_west && $x <= $egress_east && $y >= $egress_south && $y <= $egress_north} {
    return egress
  } elseif {$x < $column_west} {
    return west
  } elseif {$x > $column_east} {
    return strip
  } elseif {$y < $column_south} {
    return south
  }
  expr {2 * $x < $column_west + $column_east ? "west" : "strip"}
}
set index 0
foreach load [[[$roots(core_clk) findITerm Y] getNet] getITerms] {
  set inst [$load getInst]
  if {$inst eq $roots(core_clk) || [string match clock_core_trunk_* [$inst getName]]} continue
  lassign [load_location $load] x y
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set side [expr {2 * $x < [$box xMin] + [$box xMax] ? -1 : 1}]
    set driver [add_clock_buffer $sram_driver clock_sram$index \
      [expr {$x + $side * ([$sram_driver getWidth] / 2 + [ord::microns_to_dbu 1.5])}] $y]
    $load disconnect
    $load connect [[$driver findITerm Y] getNet]
    dict lappend extras [region $x $y] [$driver findITerm A]
    incr index
  } else {
    dict lappend groups [region $x $y] $load
  }
}

# loads in two halves of equal count along the longer side of their box
proc halves {loads} {
  set points [lmap load $loads {concat [list $load] [load_location $load]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# a buffer for each half of the loads, split again below it until depth reaches splits; returns the
# inputs of the buffers of this level
proc distribute_part {name loads depth splits master} {
  if {$depth > $splits} {
    return $loads
  }
  set inputs {}
  foreach half [halves $loads] {
    set below [distribute_part $name $half [expr {$depth + 1}] $splits $master]
    set xs [lmap load $below {lindex [load_location $load] 0}]
    set ys [lmap load $below {lindex [load_location $load] 1}]
    set buffer [add_clock_buffer $master ${name}_split${depth}_[incr ::split_buffers] \
      [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
    foreach load $below {
      $load connect [[$buffer findITerm Y] getNet]
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# a distribution between a tree's top and its upper branches: a feed from the top to a hub among
# the branches, with a repeater at least every spacing um, and below the hub a buffer
# for each half of the branches, for each quarter and so on until a part holds at most four. Every
# part is split as often, so that every branch is reached through the same number of buffers over
# wires of about the same length. Repeaters added where a load was far from its driver reached the
# strip's farthest branch through five repeaters and its nearest through three.
proc distribute_branches {name spacing} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
  set top [$block findInst ${name}_top]
  set net [[$top findITerm Y] getNet]
  set loads [lmap term [$net getITerms] {
    if {[$term getInst] eq $top} continue
    set term
  }]
  foreach load $loads {
    $load disconnect
  }
  set splits [expr {max(0, int(ceil(log([llength $loads] / 4.0) / log(2))))}]
  set ::split_buffers 0
  set inputs [distribute_part $name $loads 1 $splits $master]
  set hub_x [expr {round([mean [lmap input $inputs {lindex [load_location $input] 0}]])}]
  set hub_y [expr {round([mean [lmap input $inputs {lindex [load_location $input] 1}]])}]
  set hub [add_clock_buffer $master ${name}_hub $hub_x $hub_y]
  foreach input $inputs {
    $input connect [[$hub findITerm Y] getNet]
  }

  # the feed runs from the centre along its row, then along the hub's column, in segments of at most
  # spacing um; the top moves out to the end of the first, so that it is the feed's first repeater
  lassign [load_location [$top findITerm Y]] start_x start_y
  set path [list [list $start_x $start_y] [list $hub_x $start_y] [list $hub_x $hub_y]]
  set length [expr {abs($hub_x - $start_x) + abs($hub_y - $start_y)}]
  set segments [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $spacing])))}]
  lassign [clear_of_macros {*}[path_point $path [expr {$length / $segments}]]] x y
  $top setLocation [expr {$x - [[$top getMaster] getWidth] / 2}] $y
  set source $net
  for {set index 2} {$index < $segments} {incr index} {
    set repeater [add_clock_buffer $master ${name}_feed_$index {*}[path_point $path [expr {$index * $length / $segments}]]]
    [$repeater findITerm A] connect $source
    set source [[$repeater findITerm Y] getNet]
  }
  [$hub findITerm A] connect $source
  utl::report [format "Clock distribution %s: %d branches, top and %d repeaters to the hub at %.1f %.1f um, %d splits" \
    $name [llength $loads] [expr {max(0, $segments - 2)}] [ord::dbu_to_microns $hub_x] [ord::dbu_to_microns $hub_y] $splits]
}

# each tree's top stands beside the centre; a top of its own in the strip, behind a feed from the
# centre, took two more stages and left the strip 43 ps after the partitions
set trees {}
dict for {name loads} $groups {
  if {[llength $loads] == 0} continue
  set levels [expr {max(1, min($::env(CTS_CORE_LEVELS), round(log([llength $loads] / 16.0) / log(4))))}]
  build_tree clock_core_$name $center_net $loads $levels $center_x \
    [expr {$middle_y + [ord::microns_to_dbu 1.08] * ([llength $trees] + 1)}] [dict get $extras $name]
  if {$name in $::env(CTS_DISTRIBUTED_TREES)} {
    distribute_branches clock_core_$name $::env(CTS_FEED_SPACING)
  }
  utl::report "Core clock tree $name: [llength $loads] registers, $levels branch levels"
  lappend trees clock_core_$name
}

# ring clock: the top's ring registers, most of them in the strip, under a tree that hangs on the
# comb's trunk
set ring_loads [lmap load [[[$roots(ring_clk) findITerm Y] getNet] getITerms] {
  if {[$load getInst] eq $roots(ring_clk) || [[[$load getInst] getMaster] isBlock]} continue
  set load
}]
set ring_spine [comb ring_clk clock_ring [[$roots(ring_clk) findITerm Y] getNet] [ord::microns_to_dbu 2.0]]
build_tree clock_ring [[$ring_spine findITerm Y] getNet] $ring_loads $::env(CTS_RING_LEVELS) \
  [expr {$column_east + [ord::microns_to_dbu 8.0]}] $middle_y

set_propagated_clock [all_clocks]

# the trees' upper nets span much of the die: a load far from its buffer gets a repeater halfway,
# and a second pass splits what is still too long
add_repeaters $::env(CTS_REPEATER_DISTANCE)
add_repeaters $::env(CTS_REPEATER_DISTANCE)

# the top's branches sized towards the mean of their own tree, from the top down
set levels [lsort -unique -decreasing -integer [lmap inst [$block getInsts] {
  if {![regexp {^clock_core_\w+_branch(\d+)_} [$inst getName] -> level]} continue
  set level
}]]
foreach level $levels {
  balance_level clock_core_*_branch${level}_* $::env(CTS_BRANCH_SIZES) $trees -placement
}
balance_level clock_core_*_leaf_* $::env(CTS_LEAF_SIZES) $trees -placement
balance_level clock_ring_leaf_* $::env(CTS_LEAF_SIZES) {clock_ring} -placement

# the balancing sizes the branches for arrival, not slew: in make signoff at commit 3f93c13 three nets
# of the strip's tree read 61.5 to 72.3 ps here (their far loads 76 to 90 um away, two behind the
# largest buffer) and 58 to 61 ps on the routed wires, and the repair ECO's second round gave them
# repeaters after every balancing, which made the strip's farthest branch the latest of the top (skew
# through the hierarchy 101.5 ps). Far loads over CTS_CLOCK_SLEW get their repeaters here, and the levels
# are balanced again with them.
source flow/clock_slew.tcl
set slew_repeaters 0
foreach tree $trees {
  estimate_parasitics -placement
  incr slew_repeaters [repair_clock_slew ${tree}_* $::env(CTS_CLOCK_SLEW)]
}
utl::report "Clock repeaters added for slew in the core trees: $slew_repeaters"
if {$slew_repeaters} {
  foreach level $levels {
    balance_level clock_core_*_branch${level}_* $::env(CTS_BRANCH_SIZES) $trees -placement
  }
  balance_level clock_core_*_leaf_* $::env(CTS_LEAF_SIZES) $trees -placement
}
estimate_parasitics -placement
utl::report "Core tree loads over $::env(CTS_CLOCK_SLEW) ps of slew after balancing: [tcl::mathop::+ {*}[lmap tree $trees {clock_loads_over ${tree}_* $::env(CTS_CLOCK_SLEW)}]]"

# every tree and the partitions arrive together; only the top's trees can be delayed, since the
# partitions' taps hang on the centre: each tree that is early by more than the tolerance waits behind
# delay buffers ahead of its top, each sized to bring the tree nearest the partitions' mean as their
# views give it, plus CTS_TREE_OFFSET. A buffer that leaves the tree farther off than it was is taken
# out again: the strip, 5 ps early, came out 11 ps late behind the smallest.
proc align_trees {clock trees} {
  for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    set target [expr {[group_mean $clock partitions] + $::env(CTS_TREE_OFFSET)}]
    set early {}
    foreach tree $trees {
      set mean [group_mean $clock $tree]
      utl::report [format "%s: %s %.1f ps against %.1f" $clock $tree $mean $target]
      if {$mean < $target - $::env(CTS_TOLERANCE)} {
        lappend early $tree
      }
    }
    if {![llength $early]} break
    set inserted 0
    foreach tree $early {
      set before [expr {abs([group_mean $clock $tree] - $target)}]
      insert_buffer -load_pins [get_pins ${tree}_top/A] -buffer_cell $::env(CTS_DELAY_BUFFER) \
        -buffer_name clock_delay -net_name clock_delay_out
      set delay [[[[sta::sta_to_db_pin [get_pins ${tree}_top/A]] getNet] getFirstOutput] getInst]
      set best ""
      set best_error 1e9
      foreach size $::env(CTS_LEAF_SIZES) {
        replace_cell [$delay getName] $size
        estimate_parasitics -placement
        set error [expr {abs([group_mean $clock $tree] - $target)}]
        if {$error < $best_error} {
          set best $size
          set best_error $error
        }
      }
      if {$best_error < $before} {
        replace_cell [$delay getName] $best
        incr inserted
      } else {
        set input [[$delay findITerm A] getNet]
        set output [[$delay findITerm Y] getNet]
        set top_input [[[ord::get_db_block] findInst ${tree}_top] findITerm A]
        $top_input disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        $top_input connect $input
      }

      # the next tree's insert_buffer stops on parasitics left stale by the resizing (EST-0104)
      estimate_parasitics -placement
    }
    if {!$inserted} break
  }
}
align_trees core_clk $trees
align ring_clk {clock_ring} {clock_ring_leg_0 clock_ring_leg_1} placement

detailed_placement
estimate_parasitics -placement
report_clock_tree

# arrivals through the hierarchy at the slow corner, as built
proc report_hierarchy {} {
  set own [dict values [leaf_arrivals clock_core_*_leaf_*]]
  set pins [lmap inst $::partitions {get_property [get_pins [$inst getName]/core_clk] arrival_max_rise}]
  set early [expr {[tcl::mathfunc::min {*}$pins] + $::earliest(core_clk)}]
  set late [expr {[tcl::mathfunc::max {*}$pins] + $::latest(core_clk)}]
  set first [expr {min($early, [tcl::mathfunc::min {*}$own])}]
  set last [expr {max($late, [tcl::mathfunc::max {*}$own])}]
  utl::report [format "core_clk: partition pins %s ps, partition registers %.1f to %.1f, top leaves %.1f to %.1f, \
    skew through the hierarchy %.1f ps" [lmap pin $pins {format %.1f $pin}] $early $late \
    [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] [expr {$last - $first}]]
}
report_hierarchy

# scan chains reordered by clock leaf; a chain that leaves a partition is reordered over the top's
# flip-flops only
source flow/scan_chains.tcl
set links [reorder_chains_by_leaf $::env(SCAN_CHAINS)]
utl::report "Scan chains reordered by clock leaf: $links steps between leaves"

# trunk nets, those between clock buffers, at double spacing; the kit's width tables allow no
# double width (the next width is five times the least)
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set ndr [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  set name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  if {![string match clock_* $name] || [regexp {_leaf_|^clock_sram} $name]} continue
  $net setNonDefaultRule $ndr
  incr trunks
}
utl::report "Non-default rule on $trunks clock trunk nets"

# port delays from the registers' mean clock arrival, then repair at both corners with the scan
# enable free; repair_design stops (RSZ-3006) rather than buffer a net into a dont_touch repeater, so
# the repeaters are freed for it, and only the feed repeaters are held again until the route stage
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
unset_dont_touch [get_cells -quiet {scan_feed_* partition_hop_*}]
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN)
set_dont_touch [get_cells scan_feed_*]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_tree
report_hierarchy
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_design cts
