source flow/corners.tcl
source eco/txs_top_eco_steps.tcl

# the last round that repaired
set last eco_round_0
foreach round {1 2} {
  set handle [open $::env(BUILD_DIR)/eco_round_$round.status]
  set result [string trim [read $handle]]
  close $handle
  if {$result eq "repaired"} {
    set last eco_round_$round
  }
}
utl::report "Finishing from $last"
open_corners $::env(BUILD_DIR)/$last.odb 1 $::env(ECO_SDC)
set block [ord::get_db_block]

# the base's cells as the first round found them
set base [dict create]
set handle [open $::env(BUILD_DIR)/eco_base_cells.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name master location orient
  dict set base $name [list $master $location $orient]
}
close $handle
if {[dict size $base] == 0} {
  utl::error FLW 711 "No base cell was read from eco_base_cells.txt."
}

# cells touched, against the base
set touched {}
set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set state [list $master [$inst getLocation] [$inst getOrient]]
  if {![dict exists $base $name]} {
    set kind added
  } elseif {[lindex [dict get $base $name] 0] ne $master} {
    set kind resized
  } elseif {[dict get $base $name] ne $state} {
    set kind moved
  } else {
    continue
  }
  dict incr counts $kind
  lappend touched [list $kind $name $master {*}[$inst getLocation] [$inst getOrient]]
}
dict for {name state} $base {
  if {[$block findInst $name] eq "NULL"} {
    dict incr counts removed
    lappend touched [list removed $name {*}$state]
  }
}
utl::report "ECO cells: [dict get $counts added] added, [dict get $counts resized] resized,\
  [dict get $counts moved] moved, [dict get $counts removed] removed"
set handle [open $::env(BUILD_DIR)/eco_cells.txt w]
foreach line $touched {
  puts $handle [join [concat {*}$line] " "]
}
close $handle

# fill, supplies and the final files, as the base's finishing stage writes them
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
save_design final
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(BUILD_DIR)/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef -corner slow $::env(BUILD_DIR)/final.spef
read_spef -corner fast $::env(BUILD_DIR)/final.spef
keep_spares $block
report_port_groups "Port slack after the ECO, extracted"
report_port_registers "Registers of the moved ports after the ECO" [eco_ports]
report_slews "After the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
