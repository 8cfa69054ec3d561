# a slew round of the repair ECO, in a session of its own on the database that the ECO saved: pins
# over the repair target on a new extraction, and hold, are repaired, the touched nets routed again,
# and the database saved again. A session that has edited nets times them afterwards
# on the placement estimates, whatever it extracts, and the repair of hold in the ECO's second round
# adds buffers whose routed wires no repair reads; so each round opens the saved database afresh.
# ECO_SLEW_ROUND counts the rounds; round ECO_SLEW_ROUNDS + 1 only reports what is left.
source flow/corners.tcl
source flow/eco_route.tcl
source flow/hold.tcl
source flow/eco_steps.tcl
source flow/clock_tree.tcl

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

open_corners $::env(BUILD_DIR)/eco.odb 1 [port_hold_sdc]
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

# pins over the target on a net of one load whose driver's output is fast: the slew is the wire's,
# which a larger driver does not mend and repair_design leaves (a scan feed of 100 um, 21 fF of wire,
# read 163.8 ps behind a BUFx12f whose output read 12.6 ps); a buffer goes halfway between driver
# and load, and each half of the wire has about a quarter of its delay
proc split_wires {over target} {
  set block [ord::get_db_block]
  set split 0
  foreach item $over {
    set pin [get_pins [lindex $item 0]]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"
        || [llength [$db_net getBTerms]] > 0 || [llength [$db_net getITerms]] != 2} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [get_property $driver slew_max] > $target / 2.0} continue
    set db_driver [sta::sta_to_db_pin $driver]
    if {[[[$db_driver getInst] getMaster] isBlock]} continue
    lassign [load_location $db_driver] x0 y0
    lassign [load_location [sta::sta_to_db_pin $pin]] x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set name wire_split_[incr split]
    while {[$block findInst $name] ne "NULL"} {
      set name wire_split_[incr split]_r$::round
    }
    insert_buffer -load_pins [list $pin] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name $name -net_name ${name}_out -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    utl::report [format "Slew round %d: %s at %.1f ps, a buffer halfway from %s" $::round [get_full_name $pin] \
      [lindex $item 1] [get_full_name $driver]]
  }
  return $split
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
  utl::report "Slew round $round: [split_wires $over_target $target] wires split"
  repair_slew $::env(ECO_SLEW_MARGIN)
  repair_hold $::env(ECO_HOLD_MARGIN)
  place_changes $block $places_before
  if {[dict size [cell_places $block]] == [dict size $places_before] && [cell_places $block] eq $places_before} {
    global_route -end_incremental
    utl::warn FLW 614 "Slew round $round changed no cell; the pins above stay over the repair target."
    set result unchanged
  } else {
    # the touched nets alone are routed again: a new route of the whole level gave nets that the round
    # had not touched new transitions over the limit (170.8 ps at a repeater's input 111 um from its driver)
    set ::env(ECO_ROUTE) nets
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
