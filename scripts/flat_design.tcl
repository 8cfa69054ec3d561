set misses 0
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "hierarchy"}]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : ($scope eq "hierarchy" ? "txs_top" : "txs_stream")}]
proc report_item {passed name text} {
  puts [format "%-5s %-11s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $::revision $name $text]
  if {!$passed} {
    incr ::misses
  }
}

proc stop {text} {
  report_item 0 read $text
  exit 1
}

# the output of a command, which fails the session if the command fails
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    stop "$script: $result"
  }
  return $text
}

# a limit may be tightened from the environment for a test, never loosened
proc limit {name planned} {
  if {[info exists ::env($name)]} {
    return [expr {min($planned, $::env($name))}]
  }
  return $planned
}

set corner $::env(CORNER)
set mode [string range [file extension [file rootname $::env(MODE_SDC)]] 1 end]
set partition_build [expr {[info exists ::env(PARTITION_BUILD)] ? $::env(PARTITION_BUILD) : "build/txs_stream"}]
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/txs_top"}]
# the top's netlist and parasitics: the routed ones, or those of an earlier stage (tree) with its
# placement estimates
set top_stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "final"}]
set copies {u_stream0 u_stream1 u_stream2 u_stream3}

set inputs [list $::env(MODE_SDC) $partition_build/final.v $partition_build/final.spef]
if {$scope eq "hierarchy"} {
  lappend inputs $top_build/$top_stage.v $top_build/$top_stage.spef
}
foreach file [concat $inputs $::env(CORNER_LIBS)] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}
puts [format "%-5s %-11s %-28s %s" INFO $revision read [join [lrange $inputs 1 end] {, }]]

# kit and SRAM views of one corner
suppress_msg 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# both netlists as one hierarchy, each copy of the partition with its own parasitics
read_verilog $partition_build/final.v
if {$scope eq "hierarchy"} {
  read_verilog $top_build/$top_stage.v
  link_design txs_top
  foreach copy $copies {
    set cell [get_cells -quiet $copy]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "txs_stream" || [llength [get_cells -quiet $copy/*]] == 0} {
      stop "$copy is not linked to the partition's netlist"
    }
  }
  read_spef $top_build/$top_stage.spef
  foreach copy $copies {
    read_spef -path $copy $partition_build/final.spef
  }
} else {
  link_design txs_stream
  read_spef $partition_build/final.spef
}

# every driver with a load has its parasitics; a driver with no load has nothing to time
set found [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} $found -> \
  unannotated missing partial incomplete]} {
  stop "no parasitic annotation report"
}
set loaded {}
set unloaded 0
foreach name [concat [split [string trim $missing] "\n"] [split [string trim $incomplete] "\n"]] {
  set pin [get_pins -quiet [string trim $name]]
  set loads 0
  foreach vertex [expr {[llength $pin] ? [$pin vertices] : {}}] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      incr loads [expr {[[$edges next] role] eq "wire"}]
    }
    $edges finish
  }
  if {[llength $pin] && !$loads} {
    incr unloaded
  } else {
    lappend loaded [string trim $name]
  }
}
if {[llength $loaded]} {
  stop "[llength $loaded] drivers with loads and without all their parasitics: [join [lrange $loaded 0 4] {, }]"
}
if {$unloaded} {
  puts [format "%-5s %-11s %-28s %s" INFO $revision read "$unloaded drivers without a load and without parasitics"]
}

source scripts/escaped_names.tcl

# the level's constraints of the mode, with the tree as built
set ::clock_tree_built 1
set found [captured {read_sdc $::env(MODE_SDC)}]
foreach line [split $found "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    stop "[file tail $::env(MODE_SDC)]: $line"
  }
}
set_propagated_clock [all_clocks]

# the partition's own crossing exceptions, for each copy, since the top's constraints name only
# the top's cells; they repeat the partition constraints' section on the configuration crossing
set core_period [get_property [get_clocks core_clk] period]
if {$scope eq "hierarchy"} {
  foreach copy $copies {
    captured {current_instance $copy}
    set request_sync [concat [get_cells {u_stream_regs.u_config_crossing.u_request_sync.stage?0?*}] \
      [get_cells -quiet {u_stream_regs.u_config_crossing.u_loaded_sync.stage?0?*}]]
    set acknowledge_sync [get_cells {u_stream_regs.u_config_crossing.u_acknowledge_sync.stage?0?*}]
    set ring_hold [get_cells {u_stream_regs.u_config_crossing.hold_config* u_stream_regs.u_config_crossing.hold_valid_reg}]
    set core_hold [get_cells u_stream_regs.u_config_crossing.core_status_hold*]
    if {![llength $request_sync] || ![llength $acknowledge_sync] || ![llength $ring_hold] || ![llength $core_hold]} {
      stop "$copy has no configuration crossing cells"
    }
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $request_sync
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $acknowledge_sync
    set_false_path -hold -from [get_clocks core_clk] -to $request_sync
    set_false_path -hold -from [get_clocks ring_clk] -to $acknowledge_sync
    set_max_delay $core_period -ignore_clock_latency -from $ring_hold -to [get_clocks core_clk]
    set_max_delay $core_period -ignore_clock_latency -from $core_hold -to [get_clocks ring_clk]
    set_false_path -hold -from $ring_hold -to [get_clocks core_clk]
    set_false_path -hold -from $core_hold -to [get_clocks ring_clk]
    captured current_instance
  }
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which leaves its
# registers unclocked in shift; sign-off times them, so here the gates follow their enables
suppress_msg 1521
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}
