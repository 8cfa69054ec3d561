source flow/open.tcl
source flow/scan_chains.tcl
open_design $::env(BUILD_DIR)/spares.odb
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]

proc load_center {iterm} {
  set box [$iterm getBBox]
  list [$box xCenter] [$box yCenter]
}

# a group of flip-flops in a snake through bands of 5 um, run the way that brings its head nearer
# to the start point and its tail nearer to the end point; with both points at the south edge (a top
# chain of its own) the snake runs north through the west half of the group and back south through
# the east half, so that neither end is far from its port
proc snake {insts start end} {
  set core [[ord::get_db_block] getCoreArea]
  set band [ord::microns_to_dbu 5.0]
  set halves [list $insts]
  set south [expr {[$core yMin] + [ord::microns_to_dbu 20.0]}]
  if {[lindex $start 1] < $south && [lindex $end 1] < $south} {
    set sorted [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 0]}]]
    set half [expr {[llength $sorted] / 2}]
    set halves [list [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}] \
      [lmap item [lrange $sorted $half end] {lindex $item 0}]]
  }
  set ordered {}
  foreach part $halves direction {1 -1} {
    set keyed [lmap inst $part {
      lassign [$inst getLocation] x y
      set row [expr {($y - [$core yMin]) / $band}]
      list $inst [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}]
    }]
    lappend ordered {*}[lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
  }
  set head [[lindex $ordered 0] getLocation]
  set tail [[lindex $ordered end] getLocation]
  if {[distance $tail $start] + [distance $head $end] < [distance $head $start] + [distance $tail $end]} {
    set ordered [lreverse $ordered]
  }
  return $ordered
}

set registers [scan_registers $block $::env(SCAN_CHAINS)]

# a range of bits (first-last) gives the top chains of its own; a list of bits (b,c,...) appends the
# flip-flops to the chains that leave the partitions on those bits, each between the partition's
# scan output and the top's scan output
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock bits
  if {![dict exists $registers $clock]} {
    utl::error FLW 201 "No scan flip-flops on clock $clock."
  }
  set appended [string match *,* $bits]
  if {$appended} {
    set chain_bits [split $bits ,]
  } else {
    lassign [split $bits -] first last
    if {$last eq ""} {
      set last $first
    }
    set chain_bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend chain_bits $bit
    }
  }
  set count [llength $chain_bits]

  # own chains take stripes of the core from west to east; appended segments take stripes from
  # south to north, in the order of the partitions that their chains leave, stream 0 at the south
  set members [lsort -integer -index 1 [lmap inst [dict get $registers $clock] {
    list $inst [lindex [$inst getLocation] [expr {$appended ? 1 : 0}]]
  }]]
  set total [llength $members]

  if {$appended} {
    set sources {}
    foreach bit $chain_bits {
      set port [$block findBTerm "scan_out\[$bit\]"]
      set net [$port getNet]
      set driver [$net getFirstOutput]
      set port_buffer ""

      # the port's buffer stays; buffers that placement put on the way from the partition go
      while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set driver [[$input getNet] getFirstOutput]
        if {$port_buffer eq ""} {
          set port_buffer $inst
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getITerms]] > 2 || [llength [$output getBTerms]] != 0} {
          utl::error FLW 204 "scan_out\[$bit\] passes [$inst getName], which drives more."
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
      if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
        utl::error FLW 203 "scan_out\[$bit\] is not driven by a partition pin."
      }
      lassign [load_center $driver] x y
      lappend sources [list $bit $driver $port_buffer $y]
    }
    set chain_bits [lmap source [lsort -integer -index 3 $sources] {lindex $source 0}]
    set sources [dict create {*}[concat {*}[lmap source $sources {list [lindex $source 0] $source}]]]
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lmap item [lrange $members [expr {$chain * $total / $count}] \
      [expr {($chain + 1) * $total / $count - 1}]] {lindex $item 0}]
    set bit [lindex $chain_bits $chain]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]

    if {$appended} {
      lassign [dict get $sources $bit] bit driver port_buffer
      set ordered [snake $stripe [load_center $driver] [pin_center $scan_out]]
      set partition_net [$driver getNet]
      set previous [connect_chain $ordered $partition_net]
      if {$port_buffer ne ""} {
        set input [$port_buffer findITerm A]
        $input disconnect
        $input connect $previous
      } else {
        $scan_out disconnect
        buffer_port $scan_out $previous
      }
      utl::report "Chain $bit on $clock: [llength $ordered] flip-flops after [[$driver getInst] getName]."
      continue
    }

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set ordered [snake $stripe [pin_center $scan_in] [pin_center $scan_out]]
    set previous [connect_chain $ordered [buffer_port $scan_in [$scan_in getNet]]]

    end_chain $scan_out $previous
    utl::report "Chain $bit on $clock: [llength $ordered] flip-flops."
  }
}

global_connect
estimate_parasitics -placement
report_worst_slack -max
save_design stitch
