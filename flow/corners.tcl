source flow/open.tcl

# both corners in one session, so that repair sees setup at the slow one and hold at the fast one;
# after the tree the SDC takes its port delays from the registers' mean clock arrival
proc open_corners {file {tree_built 1} {sdc ""}} {
  set ::clock_tree_built $tree_built
  source $::env(PLATFORM)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
  }
  read_db $file
  source $::env(PLATFORM)/setRC.tcl
  set_routing_layers -signal M2-$::env(ROUTING_TOP_LAYER) -clock $::env(CLOCK_LAYERS)
  set tech [ord::get_db_tech]
  lassign [lmap name [split $::env(CLOCK_LAYERS) -] {[$tech findLayer $name] getRoutingLevel}] bottom top
  set_wire_rc -clock -layers [lmap layer [$tech getLayers] {
    if {[$layer getRoutingLevel] < $bottom || [$layer getRoutingLevel] > $top} continue
    $layer getName
  }]

  # the SDC picks the register at the mean clock arrival as it is read, so wires come first
  estimate_parasitics -placement
  read_sdc [expr {$sdc eq "" ? $::env(SDC) : $sdc}]
}

# clock arrival and slew at every register clock pin, the SRAM clock pins apart: the late arrival
# at the slowest corner loaded, and the early one at the fastest, taken back from its derate
proc report_clock_tree {} {
  set early [expr {[sta::scenes] eq "slow fast" ? 0.95 : 1.0}]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set fast {}
    set worst_slew 0.0
    set slowest ""
    foreach pin [all_registers -clock_pins -clock $clock] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set slowest [get_full_name $pin]
      }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $cell]} {
        utl::report [format "%s: %s arrives at %.1f ps, slew %.1f ps" $name [get_full_name $pin] \
          [get_property $pin arrival_max_rise] $slew]
        continue
      }
      lappend late [get_property $pin arrival_max_rise]
      lappend fast [expr {[get_property $pin arrival_min_rise] / $early}]
    }
    foreach arrivals [list $late $fast] corner {late early} {
      set arrivals [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      utl::report [format "%s, %s: %d registers, arrival %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
        $name $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    utl::report [format "%s: worst clock slew %.1f ps at %s" $name $worst_slew $slowest]
  }
}
