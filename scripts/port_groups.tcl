# worst slack of each port group of one level, setup at SS and hold at FF: a group is a port name
# without its bit index; the top reads its partitions as their views
proc stop {text} {
  puts "FAIL  $text"
  exit 1
}
foreach file [concat $::env(NETLIST) $::env(SPEF) $::env(MODE_SDC) $::env(CORNER_LIBS)] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

suppress_msg 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set side [expr {$::env(CORNER) eq "SS" ? "max" : "min"}]
set groups [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  # scan_en is held at 0 by case analysis in func
  if {$name in {core_clk ring_clk scan_en}} continue
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || $slack > 1e20} continue
  set group [regsub {\[[0-9]+\]$} $name ""]
  if {![dict exists $groups $group] || $slack < [dict get $groups $group]} {
    dict set groups $group $slack
  }
}
if {[dict size $groups] == 0} {
  stop "no port of $::env(DESIGN) has a $side slack"
}
foreach group [lsort [dict keys $groups]] {
  puts [format "INFO  %-16s %-24s %s %7.1f ps" $::env(LABEL) $group [expr {$side eq "max" ? "setup" : "hold"}] \
    [dict get $groups $group]]
}
