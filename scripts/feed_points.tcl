read_db $::env(DB)
set block [ord::get_db_block]
set layer $::env(FEED_LAYER)
set pitch $::env(FEED_PITCH)

# straps of each rail on the supply pin layer
foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend straps($rail) [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {[llength $straps($rail)] == 0} {
    utl::error FLW 501 "No $layer strap on $rail."
  }
}

# the chip's straps of the next layer up cross the block, each rail's at the pitch and the two
# rails half a pitch apart; a point where one crosses a strap of its own rail
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set lines {}
foreach rail {VDD VSS} offset [list [expr {$pitch / 4.0}] [expr {3.0 * $pitch / 4.0}]] {
  set points {}
  for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
    foreach strap [lsort -real -index 0 -unique $straps($rail)] {
      lassign $strap west east south north
      if {$south > $y || $north < $y} continue
      lappend points [format {["%s", %.3f, %.3f]} $layer [expr {($west + $east) / 2.0}] $y]
    }
  }
  lappend lines "sources.$rail = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    lappend lines "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  lappend lines "\]"
}

set handle [open $::env(OUTPUT) w]
puts $handle [join $lines \n]
close $handle
