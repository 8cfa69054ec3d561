# OpenSTA keeps the escaped brackets of the netlist's names (stage\[0\]), where OpenROAD, for which the
# constraints are written, reads stage[0]; a cell pattern that finds nothing is tried again with each ?
# standing for one character or an escaped one
rename get_cells get_cells_as_named
proc get_cells {args} {
  set flags {}
  set patterns {}
  while {[llength $args]} {
    set args [lassign $args word]
    if {$word in {-hierarchical -quiet -regexp -nocase}} {
      lappend flags $word
    } elseif {[string match -* $word]} {
      return [get_cells_as_named $word {*}$args {*}$flags]
    } else {
      lappend patterns {*}$word
    }
  }
  set found {}
  foreach pattern $patterns {
    set cells [get_cells_as_named -quiet {*}$flags $pattern]
    if {![llength $cells] && "-regexp" ni $flags} {
      set expression [string map {* .* ? \\\\?. . \\. [ \\[ ] \\] ( \\( ) \\) + \\+ ^ \\^ $ \\$ | \\| \\ \\\\} $pattern]
      set cells [get_cells_as_named -quiet -regexp {*}$flags $expression]
    }
    if {![llength $cells] && "-quiet" ni $flags} {
      set cells [get_cells_as_named {*}$flags $pattern]
    }
    lappend found {*}$cells
  }
  return $found
}
