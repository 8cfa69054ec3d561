# The register that a level's port delays count from in one mode and corner, as at_mean_arrival picks
# it, and how far the mean may move before the pick changes. Reports only; it fails when it cannot run.
proc stop {text} {
  puts "FAIL  $text"
  exit 1
}

set label $::env(LABEL)
set corner $::env(CORNER)
set mode [string range [file extension [file rootname $::env(MODE_SDC)]] 1 end]
foreach file [concat $::env(ODB) $::env(SPEF) $::env(MODE_SDC) $::env(CORNER_LIBS)] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

# the database, as sign-off reads it, so that the helper leaves the macros out of the mean
suppress_message STA 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift the
# gated registers would drop out of the mean, although sign-off counts them. The gates follow their
# enables from before the constraints pick the reference.
suppress_message STA 1521
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

set ::clock_tree_built 1
sta::redirect_string_begin
set code [catch {read_sdc $::env(MODE_SDC)} result]
set messages [sta::redirect_string_end]
if {$code} {
  stop "[file tail $::env(MODE_SDC)]: $result"
}
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} {
    stop "[file tail $::env(MODE_SDC)]: $line"
  }
}
set_propagated_clock [all_clocks]

sta::worst_slack_cmd max

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc say {clock text} {
  puts [format "INFO  %-5s %-2s %-5s %-8s %s" $::label $::corner $::mode $clock $text]
}

# registers of an earlier build, to tell what moved the mean
set before [dict create]
set before_reference [dict create]
if {[info exists ::env(BEFORE)] && $::env(BEFORE) ne ""} {
  if {![file readable $::env(BEFORE)]} {
    stop "$::env(BEFORE) is missing"
  }
  set handle [open $::env(BEFORE)]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] clock register arrival late early
    if {$clock eq "clock"} continue
    dict set before $clock $register $arrival
    if {$late ne "-"} {
      dict set before_reference $clock [list $register $arrival $late $early]
    }
  }
  close $handle
}

set clocks [lsort -unique [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 0}]]
if {![llength $clocks]} {
  stop "[file tail $::env(MODE_SDC)] takes no port delay from at_mean_arrival after the clock tree"
}

set table {}
foreach clock $clocks {
  set keys [array names ::clock_arrival::chosen $clock,*]
  if {[llength $keys] != 1} {
    stop "$clock has [llength $keys] reference registers"
  }
  set reference [plain [lindex [split [lindex $keys 0] ,] 1]]
  set vertex [lindex [$::clock_arrival::chosen([lindex $keys 0]) vertices] 0]

  # the arrival that -max and -min delays count from
  set arrival [dict create]
  foreach {side extreme} {early min late max} {
    dict for {edge time} [::clock_arrival::edges $vertex rise $extreme] {
      if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
        dict set arrival $side [ps $time]
      }
    }
  }
  if {[dict size $arrival] != 2} {
    stop "no early and late arrival of $clock at $reference"
  }

  # every register of the clock, midway between early and late, as the mean takes them
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [ps [lindex [dict values $means] 0]]
  set registers [dict create]
  set objects [dict create]
  dict for {pin corners} $pins {
    set register [plain [sta::get_full_name $pin]]
    dict set registers $register [ps [lindex [dict values $corners] 0]]
    dict set objects $register $pin
  }
  set count [dict size $registers]
  if {![dict exists $registers $reference]} {
    stop "$reference is not among the registers of $clock"
  }
  foreach register [dict keys $registers] {
    set row [list $clock $register [format %.4f [dict get $registers $register]] - -]
    if {$register eq $reference} {
      set row [lreplace $row 3 4 [format %.4f [dict get $arrival late]] [format %.4f [dict get $arrival early]]]
    }
    lappend table [join $row "\t"]
  }
  set own [dict get $registers $reference]
  say $clock [format "reference %s at %.2f ps, mean %.2f ps over %d registers (%+.2f ps)" $reference $own $mean \
    $count [expr {$own - $mean}]]
  say $clock [format "port delays count from %.2f ps late (-max) and %.2f ps early (-min)" [dict get $arrival late] \
    [dict get $arrival early]]

  # The pick is the register nearest the mean, so it holds while the mean stays between the midpoints
  # to the next arrivals above and below; beyond them the reference jumps by the gap.
  set above {}
  set below {}
  dict for {register time} $registers {
    if {$register eq $reference} continue
    if {$time >= $own && ($above eq "" || $time < [lindex $above 1])} {
      set above [list $register $time]
    }
    if {$time <= $own && ($below eq "" || $time > [lindex $below 1])} {
      set below [list $register $time]
    }
  }
  foreach {side neighbour} [list above $above below $below] {
    if {$neighbour eq ""} {
      say $clock "no register $side the reference"
      continue
    }
    lassign $neighbour register time
    say $clock [format "next %s: %s at %.2f ps, taken once the mean moves %+.2f ps, a step of %+.2f ps" $side \
      $register $time [expr {($own + $time) / 2 - $mean}] [expr {$time - $own}]]
  }
  set times [lsort -real [dict values $registers]]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  set near [llength [lmap time $times {expr {abs($time - $mean) <= 1.0 ? 1 : [continue]}}]]
  say $clock [format "arrivals %.2f to %.2f ps, %d registers within 1 ps of the mean; one register more moves the\
    mean by %+.4f to %+.4f ps, a shift of 1 ps at every register of a leaf of 20 by %+.4f ps" $earliest $latest $near \
    [expr {($earliest - $mean) / ($count + 1)}] [expr {($latest - $mean) / ($count + 1)}] [expr {20.0 / $count}]]

  # The pick goes by the midway arrival, but the delays count from the late or early one, which differ
  # between registers of one midway arrival, so a pick anywhere in the window moves the budgets.
  set window [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : 0.1}]
  set lates {}
  set earlies {}
  dict for {register time} $registers {
    if {abs($time - $mean) > $window} continue
    set vertex [lindex [[dict get $objects $register] vertices] 0]
    foreach {list extreme} {earlies min lates max} {
      dict for {edge seconds} [::clock_arrival::edges $vertex rise $extreme] {
        if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
          lappend $list [list [ps $seconds] $register]
        }
      }
    }
  }
  set lates [lsort -real -index 0 $lates]
  set earlies [lsort -real -index 0 $earlies]
  if {![llength $lates]} {
    say $clock [format "no register within %.2f ps of the mean" $window]
  } else {
    say $clock [format "%d registers within %.2f ps of the mean: late %.2f to %.2f ps (%s to %s), early %.2f to\
      %.2f ps" [llength $lates] $window [lindex $lates 0 0] [lindex $lates end 0] [lindex $lates 0 1] [lindex $lates end 1] \
      [lindex $earlies 0 0] [lindex $earlies end 0]]
  }

  # against the earlier build: added and removed registers, and arrivals that moved
  if {![dict exists $before $clock]} continue
  set old [dict get $before $clock]
  set old_mean [expr {[tcl::mathop::+ {*}[dict values $old]] / [dict size $old]}]
  set added 0
  set moved 0
  set shift 0.0
  set largest 0.0
  set new {}
  dict for {register time} $registers {
    if {![dict exists $old $register]} {
      incr added
      lappend new [format "%s at %.2f ps" $register $time]
      continue
    }
    set step [expr {$time - [dict get $old $register]}]
    set shift [expr {$shift + $step}]
    if {abs($step) >= 0.01} {
      incr moved
    }
    if {abs($step) > abs($largest)} {
      set largest $step
    }
  }
  set removed [llength [lmap register [dict keys $old] {expr {[dict exists $registers $register] ? [continue] : 1}}]]
  set from_arrivals [expr {$shift / $count}]
  say $clock [format "mean %+.4f ps against the earlier build (%.2f ps): %+.4f ps from %d registers whose arrival\
    moved by 0.01 ps or more (at most %+.2f ps), %+.4f ps from %d added and %d removed" [expr {$mean - $old_mean}] \
    $old_mean $from_arrivals $moved $largest [expr {$mean - $old_mean - $from_arrivals}] $added $removed]
  if {$added && $added <= 5} {
    say $clock "added: [join $new {, }]"
  }
  if {![dict exists $before_reference $clock]} {
    stop "$::env(BEFORE) names no reference register of $clock"
  }
  lassign [dict get $before_reference $clock] register time late early
  set now [expr {[dict exists $registers $register] ? [format "%.2f ps now" [dict get $registers $register]] : "gone now"}]
  say $clock [format "earlier reference %s at %.2f ps (%s); the port delays' start moved %+.2f ps late, %+.2f ps\
    early" $register $time $now [expr {[dict get $arrival late] - $late}] [expr {[dict get $arrival early] - $early}]]
}

if {[info exists ::env(REGISTERS)] && $::env(REGISTERS) ne ""} {
  file mkdir [file dirname $::env(REGISTERS)]
  set handle [open $::env(REGISTERS) w]
  puts $handle [join {clock register arrival_ps late_ps early_ps} "\t"]
  puts $handle [join [lsort $table] "\n"]
  close $handle
}
