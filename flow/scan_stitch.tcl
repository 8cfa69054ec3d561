source flow/open.tcl
open_design $::env(BUILD_DIR)/global_place.odb
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]

# the clock port that a register's clock pin comes from, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# a buffer beside a scan port, between the net and a new one; returns the new net
proc buffer_port {bterm net} {
  global block buffer
  set name [string map {[ _ ] ""} [$bterm getName]]
  set inst [odb::dbInst_create $block $buffer ${name}_buffer]
  set inner [odb::dbNet_create $block ${name}_buffered]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $inner
  if {[$bterm getIoType] eq "OUTPUT"} {
    $bterm connect $inner
  }

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inner
}

proc distance {location bterm} {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  expr {abs([lindex $location 0] - [$pin xCenter]) + abs([lindex $location 1] - [$pin yCenter])}
}

# scan flip-flops by clock
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend registers [clock_source [$inst findITerm CLK]] $inst
  }
}

set clocks [lmap spec $::env(SCAN_CHAINS) {lindex [split $spec :] 0}]
foreach clock [dict keys $registers] {
  if {$clock ni $clocks} {
    utl::error FLW 202 "[llength [dict get $registers $clock]] scan flip-flops on '$clock', which has no chains."
  }
}

# the registers of one clock are cut into equal chains by height: a chain takes a band of the core,
# runs away from the scan pins' side through the band's lower half and back through its upper
# half, so that both of its ends lie near the pins
set core [$block getCoreArea]
set pin [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set pins_east [expr {[$pin xCenter] > [$core xCenter]}]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock bits
  lassign [split $bits -] first last
  if {$last eq ""} {
    set last $first
  }
  if {![dict exists $registers $clock]} {
    utl::error FLW 201 "No scan flip-flops on clock $clock."
  }
  set members [lsort -integer -index 1 [lmap inst [dict get $registers $clock] {
    list $inst [lindex [$inst getLocation] 1]
  }]]
  set count [expr {$last - $first + 1}]
  set total [llength $members]

  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lmap item [lrange $band 0 [expr {$half - 1}]] {
      set inst [lindex $item 0]
      list $inst [lindex [$inst getLocation] 0]
    }]
    set inward [lmap item [lrange $band $half end] {
      set inst [lindex $item 0]
      list $inst [lindex [$inst getLocation] 0]
    }]
    set order [expr {$pins_east ? "-decreasing" : "-increasing"}]
    set back [expr {$pins_east ? "-increasing" : "-decreasing"}]
    set ordered [concat \
      [lmap item [lsort -integer $order -index 1 $outward] {lindex $item 0}] \
      [lmap item [lsort -integer $back -index 1 $inward] {lindex $item 0}]]

    # run the chain the way that brings its ends nearer to its ports
    set bit [expr {$first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set head [[lindex $ordered 0] getLocation]
    set tail [[lindex $ordered end] getLocation]
    set forward [expr {[distance $head $scan_in] + [distance $tail $scan_out]}]
    set backward [expr {[distance $tail $scan_in] + [distance $head $scan_out]}]
    if {$backward < $forward} {
      set ordered [lreverse $ordered]
    }

    set previous [buffer_port $scan_in [$scan_in getNet]]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # the output loses the constant that the RTL tied it to
    set tied [$scan_out getNet]
    $scan_out disconnect
    buffer_port $scan_out $previous
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
    utl::report "Chain $bit on $clock: [llength $ordered] flip-flops."
  }
}

global_connect
estimate_parasitics -placement
report_worst_slack -max
save_design stitch
