# a buffer beside each partition reset pin, between the pin and the distribution net, placed just
# outside the partition's edge; returns the new instances
proc buffer_partition_resets {block cell} {
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || [$master getName] ne $::env(PARTITION)} continue
    set box [$inst getBBox]
    foreach pin {core_rst_n ring_rst_n} {
      set term [$inst findITerm $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        utl::error FLW 811 "Partition [$inst getName] has no net on $pin."
      }

      # the pin's centre, taken out of the partition to the nearer side
      set pin_box [$term getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set step [ord::microns_to_dbu 2.0]
      set sides [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
      set side [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
      switch $side {
        west  { set x [expr {[$box xMin] - $step}] }
        east  { set x [expr {[$box xMax] + $step}] }
        south { set y [expr {[$box yMin] - $step}] }
        north { set y [expr {[$box yMax] + $step}] }
      }

      set name [$inst getName]_${pin}_buffer
      insert_buffer -load_pins [get_pins [$inst getName]/$pin] -buffer_cell $cell -buffer_name $name \
        -net_name [$inst getName]_${pin} -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set buffer [[[$term getNet] getFirstOutput] getInst]
      lappend buffers $buffer
      utl::report "Reset buffer [$buffer getName] ($cell) beside [$inst getName]/$pin on its $side side"
    }
  }
  if {[llength $buffers] == 0} {
    utl::error FLW 812 "No partition $::env(PARTITION) in the design."
  }
  return $buffers
}

# the late transition at SS at a pin, the worse of its two edges
proc pin_transition {pin} {
  set pin [get_pins $pin]
  return [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}

# transitions at the partitions' reset pins and at the buffers' inputs, against the limits
proc report_reset_transitions {title block limit} {
  utl::report $title
  set worst 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || [$master getName] ne $::env(PARTITION)} continue
    foreach pin {core_rst_n ring_rst_n} {
      set transition [pin_transition [$inst getName]/$pin]
      set driver [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
      set input [expr {[$driver findITerm A] eq "NULL" ? "" : [format ", %.1f ps at its driver's input" \
        [pin_transition [$driver getName]/A]]}]
      utl::report [format "  %s/%s: %.1f ps%s" [$inst getName] $pin $transition $input]
      set worst [expr {max($worst, $transition)}]
    }
  }
  utl::report [format "  worst %.1f ps, limit %.1f ps" $worst $limit]
  return $worst
}

# each distribution net's driver, resized to the smallest of its family that keeps the transition at
# the new buffers' inputs within the limit too, so that no cell reads it beyond its tables
proc resize_reset_drivers {buffers limit} {
  set drivers [dict create]
  foreach buffer $buffers {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    dict lappend drivers [[$driver getInst] getName] $buffer
  }
  dict for {name loads} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+[0-9]*)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> family size flavour]} {
      utl::error FLW 814 "Reset driver $name is a $master, which has no family of sizes to choose from."
    }
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
      foreach cell [$lib getMasters] {
        if {[regexp "^${family}x(\[0-9\]+)$flavour\$" [$cell getName] -> other] && $other >= $size} {
          lappend sizes $other
        }
      }
    }
    foreach other [lsort -integer -unique $sizes] {
      replace_cell $name ${family}x$other$flavour
      estimate_parasitics -placement
      set worst [tcl::mathfunc::max {*}[lmap buffer $loads {pin_transition [$buffer getName]/A}]]
      if {$worst <= $limit} break
    }
    utl::report [format "Reset driver %s: %s, now %s, %.1f ps at its buffers' inputs" $name $master \
      [[$inst getMaster] getName] $worst]
  }
}

# insert_buffer refuses the parasitics that the cones' edits left stale (EST-0104); the stage reads the
# extraction again after the edits
estimate_parasitics -placement
set reset_buffers [buffer_partition_resets $block $::env(FIX_RESET_BUFFER)]
estimate_parasitics -placement
resize_reset_drivers $reset_buffers $::env(FIX_RESET_TRANSITION)
lappend cells {*}$reset_buffers

proc report_extra {title final} {
  set worst [report_reset_transitions "Partition reset pins, $title" [ord::get_db_block] $::env(FIX_RESET_TRANSITION)]
  if {$final && $worst > $::env(FIX_RESET_TRANSITION)} {
    utl::error FLW 813 [format "A partition reset pin sees %.1f ps of transition, over %s ps." $worst \
      $::env(FIX_RESET_TRANSITION)]
  }
}
