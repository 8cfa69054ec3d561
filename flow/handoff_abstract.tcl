read_db $::env(DB)
set block [ord::get_db_block]

# abstract; the top is placed once and unmirrored, so it allows no symmetry
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# signal pins in order along each edge: south to north on the west and east edges, west to east
# on the south and north edges
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "[$bterm getName] has [llength $pins] pins"
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "[$bterm getName] has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
    [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] [$bterm getIoType]]
}

set handle [open $::env(PINS) w]
puts $handle [format "%-6s %5s  %-22s %-6s %-5s %10s %10s" edge order pin dir layer x_um y_um]
foreach edge {west south east north} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y direction
    set direction [string tolower $direction]
    puts $handle [format "%-6s %5d  %-22s %-6s %-5s %10s %10s" $edge [incr order] $name $direction $layer $x $y]
  }
}
close $handle
utl::report "[llength $rows] signal pins in [file tail $::env(PINS)]"
