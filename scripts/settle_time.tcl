# time that core_take has to settle before the configuration bank's load enables sample it, at SS
# in the func mode: the setup slack of every path from each crossing's core_take register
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

proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    stop "$script: $result"
  }
  return $text
}

if {$::env(CORNER) ne "SS"} {
  stop "the settle time is read at SS, not $::env(CORNER)"
}
source scripts/flat_design.tcl

# the crossings of the level and the number of configuration flip-flops that each loads
set partition_take {u_stream_regs.u_config_crossing.core_take_reg}
if {$scope eq "hierarchy"} {
  set crossings [list u_top_regs.u_crossing.core_take_reg 72]
  foreach copy $copies {
    lappend crossings $copy/$partition_take 54
  }
} else {
  set crossings [list $partition_take 54]
}

foreach {name expected} $crossings {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    stop "no register $name"
  }
  set paths [find_timing_paths -from $cell -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set worst ""
  set endpoint ""
  set configs 0
  foreach path $paths {
    set pin [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![string is double -strict $slack]} {
      stop "unparsed slack $slack at $pin"
    }
    if {[string match */D $pin] || [string match */D? $pin]} {
      incr configs
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint $pin
    }
  }
  if {$worst eq ""} {
    stop "no path from $name"
  }
  report_item [expr {$worst > 0.0 && $configs >= $expected}] "settle $mode" [format \
    "%s: %.1f ps to %s, %d endpoints, %d flip-flop data pins (at least %d configuration flip-flops)" \
    $name $worst $endpoint [llength $paths] $configs $expected]
}

if {$misses} {
  exit 1
}
