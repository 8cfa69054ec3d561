source flow/corners.tcl
source flow/eco_route.tcl
source flow/hold.tcl
source eco/txs_top_eco_steps.tcl

# a round runs on the round before it, unless that one left nothing to repair
set round $::env(ECO_ROUND)
set previous eco_round_[expr {$round - 1}]
set status $::env(BUILD_DIR)/eco_round_$round.status
if {$round > 1} {
  set handle [open $::env(BUILD_DIR)/$previous.status]
  set before [string trim [read $handle]]
  close $handle
  if {$before ne "repaired"} {
    utl::report "Round $round: not run, round [expr {$round - 1}] was $before"
    set handle [open $status w]
    puts $handle skipped
    close $handle
    exit
  }
}

# fill goes ahead of the estimate, since a repair refuses parasitics that an edit has left stale
# (EST-0104)
open_corners $::env(BUILD_DIR)/$previous.odb 1 $::env(ECO_SDC)
set_dont_use $::env(DONT_USE)
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $::env(BUILD_DIR)/$previous.spef
read_spef -corner fast $::env(BUILD_DIR)/$previous.spef
set block [ord::get_db_block]
keep_spares $block

set misses [report_slews "Round $round, on the extraction of $previous"]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set result clean
if {$misses > 0} {
  set states [cell_states $block]
  global_route -start_incremental
  repair_edits
  set changed [lsort -unique [nets_of_changes $block $states]]
  if {[llength $changed] == 0} {
    global_route -end_incremental
    utl::warn FLW 710 "The repair on the extraction changed no cell; transitions over its target remain."
    set result unchanged
  } else {
    set locked [lock_placed $block [new_or_resized $block $states]]
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    utl::report "Round $round: [llength $changed] nets on changed cells routed again"
    eco_route $changed
    save_and_extract eco_round_$round
    set result repaired
  }
}
set handle [open $status w]
puts $handle $result
close $handle
