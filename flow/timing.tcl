source flow/corners.tcl
read_libraries $::env(CORNER_LIBS)
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which leaves its
# registers unclocked in shift; sign-off times them, so here the gates follow their enables
suppress_message STA 1521
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]

# extracted timing, one corner and one mode in the session, as sign-off reads it
utl::report "Timing at $::env(CORNER) with [file tail $::env(MODE_SDC)]"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# clock figures as built, without the derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_clock_tree

# partition reset pins against the specification's limit at SS, and the inputs of the reset repeaters
if {$::env(PARTITION) ne "" && $::env(CORNER) eq "SS"} {
  set worst 0.0
  set partitions [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
    $inst getName
  }]
  if {![llength $partitions]} {
    utl::error FLW 840 "No partition $::env(PARTITION) to read the reset pins of."
  }
  foreach name $partitions {
    foreach pin_name {core_rst_n ring_rst_n} {
      set transition [get_property [get_pins $name/$pin_name] slew_max]
      if {![string is double -strict $transition]} {
        utl::error FLW 841 "No transition at $name/$pin_name."
      }
      utl::report [format "Reset pin %s/%s: %.1f ps" $name $pin_name $transition]
      set worst [expr {max($worst, $transition)}]
    }
  }
  foreach pin [get_pins -quiet reset_*/A] {
    utl::report [format "Reset repeater input %s: %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
  }
  if {$worst > $::env(RESET_PIN_TRANSITION)} {
    utl::error FLW 842 [format "A partition reset pin sees %.1f ps at SS, over the limit of %s ps." $worst \
      $::env(RESET_PIN_TRANSITION)]
  }
  utl::report [format "Partition reset pins: worst %.1f ps at SS, limit %s ps" $worst $::env(RESET_PIN_TRANSITION)]
}
