source flow/open.tcl
source flow/scan_chains.tcl
open_design $::env(BUILD_DIR)/spares.odb
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]

set registers [scan_registers $block $::env(SCAN_CHAINS)]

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
    set forward [expr {[distance $head [pin_center $scan_in]] + [distance $tail [pin_center $scan_out]]}]
    set backward [expr {[distance $tail [pin_center $scan_in]] + [distance $head [pin_center $scan_out]]}]
    if {$backward < $forward} {
      set ordered [lreverse $ordered]
    }

    set previous [connect_chain $ordered [buffer_port $scan_in [$scan_in getNet]]]
    end_chain $scan_out $previous
    utl::report "Chain $bit on $clock: [llength $ordered] flip-flops."
  }
}

global_connect
estimate_parasitics -placement
report_worst_slack -max
save_design stitch
