# clock nets whose loads see more slew on the extracted wires than the tree step estimated: the
# ring tree's upper nets, sized by no balancing step, reached 62 to 69 ps at SS with their loads 40
# to 90 um away, where a larger driver gained only 2 to 3 ps. The loads over the limit get
# repeaters halfway between the driver and the centres of their groups; it joins no balancing, since the ring's
# 10 ns period leaves its tree slack.

# the loads of the named drivers' nets that see more than the limit
proc clock_loads_over {pattern limit} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst findITerm Y] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction==input"] {
      if {[get_property $pin slew_max] > $limit} {
        incr count
      }
    }
  }
  return $count
}

proc repair_clock_slew {pattern limit} {
  set block [ord::get_db_block]
  set drivers [lmap inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst findITerm Y] eq "NULL"} continue
    set inst
  }]
  set repeaters 0
  foreach inst $drivers {
    set net [[$inst findITerm Y] getNet]
    set far {}
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
      set slew [get_property $pin slew_max]
      if {$slew <= $limit} continue
      lappend far $pin
      set worst [expr {max($worst, $slew)}]
    }
    if {![llength $far]} continue

    # the far loads in groups of at most four within 40 um, each group with a repeater halfway between
    # the driver and its centre: one repeater for loads spread over the die kept 76 to 81 ps at the
    # ring tree's top
    lassign [load_location [$inst findITerm Y]] x0 y0
    set name [$inst getName]
    set sta_pins [dict create]
    foreach pin $far {
      dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    set groups [split_loads [dict keys $sta_pins] 4 40]
    foreach group $groups {
      set xs {}
      set ys {}
      foreach pin $group {
        lassign [load_location $pin] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $x0) / 2}]
      set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $y0) / 2}]
      insert_buffer -load_pins [lmap pin $group {dict get $sta_pins $pin}] -buffer_cell $::env(CTS_BRANCH_BUFFER) \
        -buffer_name ${name}_slew -net_name ${name}_slew_out \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr repeaters
    }
    utl::report [format "Clock slew: %.1f ps at %d loads of %s, %d repeaters halfway" $worst [llength $far] $name \
      [llength $groups]]
  }
  return $repeaters
}
