# a slew round of the repair ECO, in a session of its own on the database that the ECO saved: pins
# over the repair target on a new extraction, and hold, are repaired, the touched nets routed again
# (ECO_ROUTE), and the database saved again. A session that has edited nets times them afterwards
# on the placement estimates, whatever it extracts, and the repair of hold in the ECO's second round
# adds buffers whose routed wires no repair reads; so each round opens the saved database afresh.
# ECO_SLEW_ROUND counts the rounds; round ECO_SLEW_ROUNDS + 1 only reports what is left.
source flow/corners.tcl
source flow/eco_route.tcl
source flow/hold.tcl
source flow/eco_steps.tcl

set round $::env(ECO_SLEW_ROUND)
set last [expr {$round > $::env(ECO_SLEW_ROUNDS)}]
set status $::env(BUILD_DIR)/eco_slew_$round.status

# a round runs after one that repaired; the first after the ECO's own session
if {$round > 1} {
  set handle [open $::env(BUILD_DIR)/eco_slew_[expr {$round - 1}].status]
  set before [string trim [read $handle]]
  close $handle
  if {$before ne "repaired"} {
    utl::report "Slew round $round: not run, round [expr {$round - 1}] was $before"
    set handle [open $status w]
    puts $handle skipped
    close $handle
    exit
  }
}

open_corners $::env(BUILD_DIR)/eco.odb
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# the transition limit on the design, from the constraints that the session read
set handle [open $::env(SDC)]
if {![regexp -line {^\s*set_max_transition\s+(\S+)\s+\[current_design\]} [read $handle] -> limit]} {
  utl::error FLW 612 "[file tail $::env(SDC)] sets no transition limit on the design."
}
close $handle
set target [expr {$limit * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}]

# input pins over a transition on the extracted wires, worst first
proc pins_over {slew_limit} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

define_process_corner -ext_model_index 0 X
read_extracted eco_slew_$round
report_slack "Slew round $round, on a new extraction of the ECO's database"
set over_target [pins_over $target]
set over_limit [llength [pins_over $limit]]
utl::report [format "Slew round %d: %d pins over the repair target of %.1f ps, %d over the limit of %.1f ps" \
  $round [llength $over_target] $target $over_limit $limit]
foreach item [lrange $over_target 0 19] {
  utl::report [format "  %-60s %6.1f ps" {*}$item]
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

if {[llength $over_target] == 0 && $hold >= 0.0} {
  set result clean
} elseif {$last} {
  # what is left goes to sign-off, which judges it
  utl::warn FLW 613 [format "After %d slew rounds: %d pins over the limit, worst %s at %.1f ps; hold %.1f ps." \
    $::env(ECO_SLEW_ROUNDS) $over_limit {*}[expr {[llength $over_target] ? [lindex $over_target 0] : {none 0.0}}] \
    $hold]
  set result left
} else {
  set routed [lock_placed $block]
  set pins_before [net_pins $block]
  set places_before [cell_places $block]
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_hold $::env(ECO_HOLD_MARGIN)
  place_changes $block $places_before
  if {[dict size [cell_places $block]] == [dict size $places_before] && [cell_places $block] eq $places_before} {
    global_route -end_incremental
    utl::warn FLW 614 "Slew round $round changed no cell; the pins above stay over the repair target."
    set result unchanged
  } else {
    route_changes $block $pins_before $places_before
    unlock $block $routed
    check_antennas
    report_design_area
    save_design eco
    set result repaired
  }
}
set handle [open $status w]
puts $handle $result
close $handle
utl::report "Slew round $round: $result"
