source scripts/flat_design.tcl

# a partition alone is held to its budgets as built, without the derates, so its skew is the spread
# of the late arrivals; through the hierarchy it is the timer's, late less early arrival
if {$scope eq "partition"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set early_side max
  set insertion_limit [limit INSERTION_LIMIT 300]
  set skew_limit [limit SKEW_LIMIT 40]
} else {
  set insertion_limit [limit INSERTION_LIMIT 600]
  set skew_limit [limit SKEW_LIMIT 100]
  set early_side min
}
set slew_limit [limit SLEW_LIMIT 60]
set session "$corner $mode"
sta::worst_slack_cmd max

proc name {pin} {
  return [get_full_name $pin]
}

proc arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time]} {
    stop "no $side arrival at [name $pin]"
  }
  return $time
}

# each clock's network: from its source through wires, buffers and clock gates to the pins it clocks
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers $pin 1
}
set slew_pins {}
foreach clock {core_clk ring_clk} {
  set sources [get_property [get_clocks -quiet $clock] sources]
  if {![llength $sources]} {
    stop "no clock $clock"
  }
  set order {}
  set children {}
  foreach pin $sources {
    dict set children $pin {}
  }
  set waiting $sources
  while {[llength $waiting]} {
    set waiting [lassign $waiting pin]
    lappend order $pin
    lappend slew_pins $pin
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set next [$edge to_pin]
        if {[$edge role] ni {wire combinational} || ![sta::is_clock $next] || [dict exists $children $next]} {
          continue
        }
        dict set children $next {}
        dict lappend children $pin $next
        lappend waiting $next
      }
      $edges finish
    }
  }

  # sinks: register clock pins, and the SRAM clock pins and any other load apart
  set sinks 0
  set srams {}
  set others {}
  set latest {}
  set earliest {}
  foreach pin [lreverse $order] {
    set below [dict get $children $pin]
    if {![llength $below]} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $cell]} {
        lappend srams [arrival $pin max]
      } elseif {[dict exists $registers $pin] && ![string match ICG* $cell]} {
        incr sinks
        dict set latest $pin [list [arrival $pin max] $pin]
        dict set earliest $pin [list [arrival $pin $early_side] $pin]
      } else {
        lappend others [name $pin]
      }
      continue
    }
    set late {}
    set early {}
    foreach child $below {
      if {[dict exists $latest $child]} {
        lappend late [concat [dict get $latest $child] $child]
        lappend early [concat [dict get $earliest $child] $child]
      }
    }
    if {![llength $late]} {
      continue
    }
    set late [lsort -real -decreasing -index 0 $late]
    set early [lsort -real -index 0 $early]
    dict set latest $pin [lrange [lindex $late 0] 0 1]
    dict set earliest $pin [lrange [lindex $early 0] 0 1]

    # registers whose paths part here: the derates on the path before this pin cancel, so its
    # late less early arrival is credited, as the timer does for a pair of registers
    if {[llength $late] < 2} {
      continue
    }
    set credit [expr {[arrival $pin max] - [arrival $pin $early_side]}]
    foreach pair [list [list 0 0] [list 0 1] [list 1 0]] {
      lassign $pair first second
      lassign [lindex $late $first] late_time late_pin late_child
      lassign [lindex $early $second] early_time early_pin early_child
      if {$late_child eq $early_child} {
        continue
      }
      set skew [expr {$late_time - $early_time - $credit}]
      if {![info exists worst($clock)] || $skew > [lindex $worst($clock) 0]} {
        set worst($clock) [list $skew $late_pin $early_pin $credit]
      }
    }
  }
  if {!$sinks} {
    report_item 0 "tree $clock $session" "reaches no register"
    continue
  }

  lassign [dict get $latest [lindex $sources 0]] insertion last
  lassign [dict get $earliest [lindex $sources 0]] first_time first
  set text [format "latest register %.1f ps at %s, earliest %.1f ps, %d registers" $insertion [name $last] \
    $first_time $sinks]
  if {[llength $srams]} {
    append text [format ", SRAM clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$srams] \
      [tcl::mathfunc::max {*}$srams]]
  }
  if {[llength $others]} {
    append text ", other loads [join [lrange $others 0 4] {, }][expr {[llength $others] > 5 ? ", ..." : ""}]"
  }
  if {$clock eq "core_clk"} {
    report_item [expr {$insertion <= $insertion_limit}] "insertion $clock $session" \
      "$text (at most $insertion_limit ps)"
  } else {
    puts [format "%-5s %-11s %-28s %s" INFO $revision "insertion $clock $session" $text]
  }

  if {[info exists worst($clock)]} {
    lassign $worst($clock) skew late_pin early_pin credit
  } else {
    lassign [list 0.0 $last $first 0.0] skew late_pin early_pin credit
  }
  set text [format "%.1f ps from %s to %s" $skew [name $early_pin] [name $late_pin]]
  if {$scope eq "hierarchy"} {
    append text [format ", %.1f ps of shared path credited" $credit]
  }
  if {$clock eq "core_clk"} {
    report_item [expr {$skew <= $skew_limit}] "skew $clock $session" "$text (at most $skew_limit ps)"
  } else {
    puts [format "%-5s %-11s %-28s %s" INFO $revision "skew $clock $session" $text]
  }
}

# slew at every pin of both clock networks
set slews {}
foreach pin $slew_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    stop "no slew at [name $pin]"
  }
  lappend slews [list $slew $pin]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over {}
foreach entry $slews {
  lassign $entry slew pin
  if {$slew <= $slew_limit} {
    break
  }
  lappend over [format "%s %.1f" [name $pin] $slew]
}
set text [format "worst %.1f ps, %d of %d clock pins over %s ps" [lindex $slews 0 0] [llength $over] \
  [llength $slews] $slew_limit]
if {[llength $over]} {
  append text ": [join [lrange $over 0 4] {, }][expr {[llength $over] > 5 ? ", ..." : ""}]"
}
report_item [expr {![llength $over]}] "clock slew $session" $text

if {$misses} {
  exit 1
}
