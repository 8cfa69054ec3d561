# the core clock's trunk, taps and the way to the upper branches of the top's trees, in a top database, with the partitions and SRAMs, as
# text for flow/trunk_picture.py: one line per macro, buffer and driver-to-load wire, in um
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]
proc um {value} {
  format %.2f [ord::dbu_to_microns $value]
}
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# buffers from the root down to the partitions' pins and the upper branches of the top's trees
proc centre {term} {
  set box [$term getBBox]
  list [um [$box xCenter]] [um [$box yCenter]]
}
set pending [list [$block findInst clock_core_root]]
while {[llength $pending]} {
  set pending [lassign $pending inst]
  set output [$inst findITerm Y]
  puts $out "buffer [$inst getName] [join [centre $output]]"
  foreach load [[$output getNet] getITerms] {
    set next [$load getInst]
    if {$next eq $inst} continue
    puts $out "wire [join [centre $output]] [join [centre $load]]"
    set name [$next getName]
    if {[regexp {^clock_core_(trunk_\d+|center|tap_\d+)(_repeat\d+)?$|^clock_delay|^clock_core_\w+_top|^clock_core_\w+_(hub|feed_\d+|split\d+_\d+)$} $name]} {
      lappend pending $next
    }
  }
}
close $out
