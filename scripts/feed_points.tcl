read_db $::env(DB)
set block [ord::get_db_block]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set layer $::env(BUMP_LAYER)

# straps of each rail on the bump layer
foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend straps($rail) [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

# bumps of each rail on a square grid, the two rails half a pitch apart in both directions; a bump
# feeds every strap of its rail that lies wholly under its pad
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set lines {}
foreach rail {VDD VSS} offset [list [expr {$pitch / 2.0}] $pitch] {
  set points {}
  for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
      set fed 0
      foreach strap [lsort -real -index 0 -unique $straps($rail)] {
        lassign $strap west east south north
        if {$west < $x - $pad / 2.0 || $east > $x + $pad / 2.0 || $south > $y || $north < $y} continue
        lappend points [format {["%s", %.3f, %.3f]} $layer [expr {($west + $east) / 2.0}] $y]
        incr fed
      }
      if {$fed == 0} {
        utl::error FLW 501 "The $rail bump at $x $y um lands on no $layer strap of its rail."
      }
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
