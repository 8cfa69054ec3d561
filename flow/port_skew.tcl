# registers on port paths are held to 5% of the period around their mean clock arrival; the strip's
# tree reaches those beside the bulk SRAMs through long branches with repeaters, up to 60 ps late on
# the extracted wires. Such a register gets a leaf buffer of its own, hung from the ancestor on its
# own branch that brings it nearest the mean, among those that stand within reach um of the
# registers.

proc port_registers {clock} {
  set clocked [dict create]
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    dict set clocked [get_full_name $cell] 1
  }
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in {scan_en core_rst_n ring_rst_n}} continue
    set port
  }]
  set registers [dict create]
  foreach pin [concat \
    [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![dict exists $clocked [get_full_name $cell]]} continue
    dict set registers [get_full_name $cell] 1
  }
  dict keys $registers
}

proc clock_arrival {register} {
  get_property [get_pins $register/CLK] arrival_max_rise
}

# the clock buffer that drives an instance's clock input
proc clock_driver {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  $driver getInst
}

proc output_arrival {inst} {
  get_property [get_pins [$inst getName]/Y] arrival_max_rise
}

proc repair_port_skew {clock window reach} {
  set block [ord::get_db_block]
  set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
  set registers [port_registers $clock]
  set arrivals [lmap register $registers {clock_arrival $register}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  utl::report [format "Port registers of $clock: %d, clock arrival %.1f to %.1f ps, mean %.1f" [llength $registers] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]

  # late registers grouped by their leaf
  set late [dict create]
  foreach register $registers arrival $arrivals {
    if {$arrival - $mean <= $window} continue
    set inst [sta::sta_to_db_inst [get_cells $register]]
    set leaf [clock_driver $inst]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    dict lappend late [$leaf getName] $inst
  }

  set added 0
  set reach [ord::microns_to_dbu $reach]
  dict for {leaf_name members} $late {
    set leaf [$block findInst $leaf_name]
    set delay [expr {[output_arrival $leaf] - [get_property [get_pins $leaf_name/A] arrival_max_rise]}]
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]

    # only through buffers: a clock gate above keeps its registers; and only an ancestor that stands
    # within reach of the registers, since the new leaf's input wire joins its net: hung on a branch
    # buffer 40 um and more away, four leaves brought that net to 150 ps of slew
    set best ""
    set best_error 1e9
    set ancestor [clock_driver $leaf]
    while {$ancestor ne "" && [string match BUF* [[$ancestor getMaster] getName]]} {
      lassign [load_location [$ancestor findITerm Y]] px py
      set error [expr {abs([output_arrival $ancestor] + $delay - $mean)}]
      if {abs($px - $x) + abs($py - $y) <= $reach && $error < $best_error} {
        set best $ancestor
        set best_error $error
      }
      set ancestor [clock_driver $ancestor]
    }
    if {$best eq ""} {
      utl::report "$leaf_name: no ancestor within reach of its [llength $members] late port registers"
      continue
    }
    set name port_leaf_$added
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach inst $members {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $net
    }
    utl::report [format "%s: %d port registers of %s from %s" $name [llength $members] $leaf_name [$best getName]]
    incr added

    # a leaf left without load goes, with its net
    set leaf_net [[$leaf findITerm Y] getNet]
    if {[llength [$leaf_net getITerms]] == 1 && [llength [$leaf_net getBTerms]] == 0} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
      utl::report "$leaf_name removed, no load left"
    }
  }
  return $added
}
