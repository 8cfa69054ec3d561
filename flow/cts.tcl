source flow/corners.tcl
source flow/clock_tree.tcl
source flow/hold.tcl
open_corners $::env(BUILD_DIR)/place.odb 0
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

# the scan enable stays free in repair, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# scan enable: buffer_ports skips an input under case analysis, which left its 7,666 loads on the pin
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
insert_buffer -net scan_en -buffer_cell $::env(PORT_BUFFER) -buffer_name scan_en_buffer -net_name scan_en_buffered \
  -location [list [ord::dbu_to_microns [$pin xCenter]] [expr {[ord::dbu_to_microns [$pin yCenter]] - 1.0}]]
estimate_parasitics -placement
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN)

# root buffers beside the clock pins
set trunk [$db findMaster $::env(CTS_TRUNK_BUFFER)]
foreach clock {core_clk ring_clk} {
  set port [$block findNet $clock]
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set root [add_clock_buffer $trunk ${clock}_root [$pin xCenter] [expr {[$pin yMin] - [ord::microns_to_dbu 2.0]}]]
  set net [[$root findITerm Y] getNet]
  foreach load [$port getITerms] {
    $load disconnect
    $load connect $net
  }
  [$root findITerm A] connect $port
  set roots($clock) $root
}

# output port buffers beside their pins
source flow/port_buffers.tcl
move_output_port_buffers $block

# sinks of the core clock: registers, clock gates and SRAMs; the SRAM clock pins stay out of
# the tree builder's macro tree and hang on the register tree, each behind a driver of its own
set registers {}
set gates {}
set sram_drivers {}
set sram_driver [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach load [[[$roots(core_clk) findITerm Y] getNet] getITerms] {
  set inst [$load getInst]
  if {$inst eq $roots(core_clk)} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lassign [load_location $load] x y
    set box [$inst getBBox]
    set side [expr {2 * $x < [$box xMin] + [$box xMax] ? -1 : 1}]
    regexp {g_slice\\?\[(\d+)} [$inst getName] -> slice
    set driver [add_clock_buffer $sram_driver clock_sram$slice \
      [expr {$x + $side * ([$sram_driver getWidth] / 2 + [ord::microns_to_dbu 1.5])}] $y]
    $load disconnect
    $load connect [[$driver findITerm Y] getNet]
    lappend sram_drivers [$driver findITerm A]
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } else {
    lappend registers $load
  }
}

# the staging clock gates move to the middle of their words' registers, which lie on both sides
# of the SRAM row, so that a word's branches run alike; one buffer beside them feeds their clock
# pins, and each drives a tree of its own word from a buffer beside it
set xs {}
set ys {}
foreach gate $gates {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    lassign [load_location $load] x y
    lappend xs $x
    lappend ys $y
  }
}
lassign [clear_of_macros [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]] x y
foreach gate $gates {
  $gate setLocation $x $y
}
detailed_placement
set xs [lmap gate $gates {lindex [$gate getLocation] 0}]
set ys [lmap gate $gates {lindex [$gate getLocation] 1}]
set gate_feed [add_clock_buffer $trunk clock_gates [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
foreach gate $gates {
  set load [$gate findITerm CLK]
  $load disconnect
  $load connect [[$gate_feed findITerm Y] getNet]
  set output [[$gate findITerm GCLK] getNet]
  set word_registers [lmap load [$output getITerms] {
    if {[$load getInst] eq $gate} continue
    set load
  }]
  regexp {g_word\\?\[(\d+)} [$gate getName] -> word
  lassign [$gate getLocation] x y
  build_tree clock_word$word $output $word_registers $::env(CTS_WORD_LEVELS) \
    [expr {$x + [[$gate getMaster] getWidth] + [$trunk getWidth]}] $y
}
[$gate_feed findITerm A] connect [[$roots(core_clk) findITerm Y] getNet]

# the free-running registers, with the SRAM drivers beside the leaves
lassign [$roots(core_clk) getLocation] x y
build_tree clock_core [[$roots(core_clk) findITerm Y] getNet] $registers $::env(CTS_CORE_LEVELS) \
  $x [expr {$y - [ord::microns_to_dbu 1.08]}] $sram_drivers

set ring_registers [lmap load [[[$roots(ring_clk) findITerm Y] getNet] getITerms] {
  if {[$load getInst] eq $roots(ring_clk)} continue
  set load
}]
lassign [$roots(ring_clk) getLocation] x y
build_tree clock_ring [[$roots(ring_clk) findITerm Y] getNet] $ring_registers $::env(CTS_RING_LEVELS) \
  $x [expr {$y - [ord::microns_to_dbu 1.08]}]

# each staging word has flip-flops west of the SRAMs, over 100 um from its clock gate; their repeater
# stands halfway along the way round the SRAMs, so that one stage serves there as on the eastern
# branches, and it is a trunk buffer, since it drives up to 60 um
add_repeaters $::env(CTS_REPEATER_DISTANCE) $::env(CTS_TRUNK_BUFFER) 1
set_propagated_clock [all_clocks]

# the free-running registers wait for the clock gates' branches behind delay buffers
while 1 {
  estimate_parasitics -placement
  set gated [dict values [leaf_arrivals clock_word*_leaf_*]]
  set free [dict values [leaf_arrivals clock_core_leaf_*]]
  set late [expr {[tcl::mathop::+ {*}$gated] / [llength $gated] - [tcl::mathop::+ {*}$free] / [llength $free]}]
  utl::report [format "Gated branches %.1f ps later than the free-running ones" $late]
  if {$late < 10.0} break
  insert_buffer -load_pins [get_pins clock_core_top/A] -buffer_cell $::env(CTS_DELAY_BUFFER) \
    -buffer_name clock_delay -net_name clock_delay_out
}

# branch and leaf buffers sized towards the mean arrival, from the top down; a word's branches all
# come from one buffer beside its clock gate, so their wires differ in length
set clocks {{clock_core clock_word*} clock_ring}
balance_level clock_*_branch2_* $::env(CTS_BRANCH_SIZES) $clocks -placement
balance_level clock_*_branch1_* $::env(CTS_BRANCH_SIZES) $clocks -placement
balance_level clock_*_leaf_* $::env(CTS_LEAF_SIZES) $clocks -placement

detailed_placement
estimate_parasitics -placement
report_clock_tree

# scan chains reordered by clock leaf
source flow/scan_chains.tcl
set links [reorder_chains_by_leaf $::env(SCAN_CHAINS)]
utl::report "Scan chains reordered by clock leaf: $links steps between leaves"

# every clock net keeps the default rule: extraction reads a net at double spacing faster than the
# placement estimate and the global route do, and a tree routed so drifts away from the others

# port delays from the registers' mean clock arrival, then repair at both corners with the scan
# enable free; the hold margin covers the top's flat timing, which reads a few ps worse
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_tree
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_design cts
