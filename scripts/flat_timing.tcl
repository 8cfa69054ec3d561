source scripts/flat_design.tcl

# setup at the slow corner, hold at the fast one
switch $corner {
  SS { set side max; set check setup }
  FF { set side min; set check hold }
  default { stop "corner $corner is neither SS nor FF" }
}
set session "$corner $mode"

# a margin may be asked for from the environment for a test, never a negative one
set margin [expr {[info exists ::env(SLACK_MARGIN)] ? max(0.0, $::env(SLACK_MARGIN)) : 0.0}]

set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set failing [sta::endpoint_violation_count $side]
set endpoints [sta::endpoint_count]
if {![string is double -strict $worst] || ![string is double -strict $total] || !$endpoints} {
  stop "no $check slack in $session"
}
set text [format "WNS %.1f ps, TNS %.1f ps, %d of %d endpoints negative" $worst $total $failing $endpoints]
if {$margin > 0} {
  append text ", at least $margin ps asked for"
}
report_item [expr {$worst >= $margin}] "$check $session" $text

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
if {$report ne ""} {
  file mkdir [file dirname $report]
  report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
}

if {$misses} {
  exit 1
}
