source flow/corners.tcl
source flow/eco_route.tcl
source eco/cone_apply.tcl
source eco/registers.tcl

# the signed-off level with its sign-off extraction
open_corners $::env(FIX_BASE_DB)
set_dont_use $::env(DONT_USE)
read_spef -corner slow $::env(FIX_BASE_SPEF)
read_spef -corner fast $::env(FIX_BASE_SPEF)
set block [ord::get_db_block]

# the constraints name registers that the patch adds, so they are read again once those exist; they
# are read here as well, on the extraction, so that the port delays count from the same reference
# before and after the edit
read_sdc $::env(SDC)

# the listed registers that the start holds, as the cone description names them; the patch adds the others
set register_names {}
foreach line [read_cones $::env(FIX_CONES)] {
  if {[lindex $line 0] ne "register"} continue
  set name [lindex $line 1]
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    if {[$block findInst $candidate] ne "NULL"} {
      lappend register_names $candidate
      break
    }
  }
}

# worst slack overall, and at the listed registers' D pins and clock arrival at the slow corner
proc report_fix_timing {title register_names} {
  utl::report $title
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set pins [lmap name $register_names {get_pins $name/D}]
  set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  set hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
  set arrivals [lsort -real [lmap name $register_names {get_property [get_pins $name/CLK] arrival_max_rise}]]
  utl::report [format "  %d registers: D setup %.1f ps, hold %.1f ps; clock arrival %.1f to %.1f ps" \
    [llength $register_names] $setup $hold [lindex $arrivals 0] [lindex $arrivals end]]
  return [lmap name $register_names {get_property [get_pins $name/CLK] arrival_max_rise}]
}
set arrivals_before [report_fix_timing "Before the fix, sign-off extraction" $register_names]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# every cell of the base with its master, place and orientation, and every signal net's pins
proc cell_states {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names [lmap term [$net getITerms] {$term getName}]
    lappend names {*}[lmap term [$net getBTerms] {$term getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set base [cell_states $block]
set pins_before [net_pins $block]

remove_fillers
set_global_routing_layer_adjustment M2-$::env(ROUTING_TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# registers that the patch adds, each on the clock leaf of the register named beside it; their
# leaves are the only clock nets that the stage may change
set new_registers {}
set neighbours [dict create]
set leaves {}
set handle [open $::env(FIX_NEW_REGISTERS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
  if {[llength $line] != 3} {
    utl::error FLW 823 "Unreadable line in $::env(FIX_NEW_REGISTERS): $line"
  }
  lassign $line name master neighbour
  set inst [add_register $block $name $master $neighbour]
  dict set neighbours [$inst getName] [string map {[ \\[ ] \\]} $neighbour]
  lappend new_registers $inst
  lappend leaves [[$inst findITerm CLK] getNet]
}
close $handle

lassign [apply_cones $block $::env(FIX_CONES) $::env(FIX_PREFIX)] cells removed
utl::report "Cones rebuilt: [llength $cells] cells added, [llength $removed] cells of the old cones removed"
set added_names [lmap inst $new_registers {$inst getName}]

# the level's own edits beside the fix
if {[info exists ::env(FIX_EXTRA)] && $::env(FIX_EXTRA) ne ""} {
  source $::env(FIX_EXTRA)
}
read_sdc $::env(SDC)

# the changed nets take estimates from placement, every other net keeps its extraction
proc changed_nets {block pins_before} {
  set nets {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend nets [$block findNet $name]
    }
  }
  return $nets
}
suppress_message STA 1648
suppress_message STA 1650
estimate_parasitics -placement
read_spef -corner slow $::env(FIX_BASE_SPEF)
read_spef -corner fast $::env(FIX_BASE_SPEF)
foreach net [changed_nets $block $pins_before] {
  est::estimate_parasitic_net [get_nets [$net getName]]
}
report_fix_timing "After the edit, changed nets estimated from placement" [concat $register_names $added_names]
if {[info procs report_extra] ne ""} {
  report_extra "After the edit, changed nets estimated from placement" 0
}

# repair of the new cells and their nets alone: every other cell, and every net that no new cell
# reaches, is dont_touch meanwhile; slew and capacitance first, then timing if a slack is negative
set new_names [dict create]
set new_nets [dict create]
foreach inst $cells {
  dict set new_names [$inst getName] 1
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set new_nets [[$term getNet] getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {[dict exists $new_nets [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} continue
  $net setDoNotTouch 1
  lappend held $net
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0} {
  repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
}
foreach object $held {
  $object setDoNotTouch 0
}
report_fix_timing "After repair of the new cells' nets" [concat $register_names $added_names]

# new and resized cells legalized, every other cell locked where it is
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $base [$inst getName]]} continue
  if {[lindex [dict get $base [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# cells touched, against the base and the ceiling
set touched {}
set counts [dict create added 0 resized 0 moved 0 removed 0]
set now [cell_states $block]
dict for {name state} $now {
  if {![dict exists $base $name]} {
    set kind added
  } elseif {[lindex [dict get $base $name] 0] ne [lindex $state 0]} {
    set kind resized
  } elseif {[dict get $base $name] ne $state} {
    set kind moved
  } else {
    continue
  }
  dict incr counts $kind
  lappend touched [list $kind $name {*}$state]
}
dict for {name state} $base {
  if {[dict exists $now $name]} continue
  dict incr counts removed
  lappend touched [list removed $name {*}$state]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
utl::report "Fix cells: [dict get $counts added] added, [dict get $counts resized] resized,\
  [dict get $counts moved] moved, [dict get $counts removed] removed; $total touched, ceiling $::env(FIX_CELL_LIMIT)"
set handle [open $::env(BUILD_DIR)/eco_cells.txt w]
foreach line $touched {
  puts $handle $line
}
close $handle
if {$total > $::env(FIX_CELL_LIMIT)} {
  utl::error FLW 821 "The fix touched $total cells, over the ceiling of $::env(FIX_CELL_LIMIT)."
}

# changed nets routed again; the clock tree is frozen, so a clock net among them stops the stage
set nets [changed_nets $block $pins_before]
foreach line $touched {
  lassign $line kind name
  if {$kind ni {resized moved}} continue
  foreach term [[$block findInst $name] getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      lappend nets [$term getNet]
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  if {[$net getSigType] eq "CLOCK" && $net ni $leaves} {
    utl::error FLW 822 "The fix changed clock net [$net getName]."
  }
}
eco_route $nets
check_antennas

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
report_fix_timing "After the fix, extracted" [concat $register_names $added_names]
set arrivals_after [lmap name $register_names {get_property [get_pins $name/CLK] arrival_max_rise}]
if {[info procs report_extra] ne ""} {
  report_extra "After the fix, extracted" 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# clock arrival at the listed registers, late at the slow corner
set largest 0.0
foreach before $arrivals_before after $arrivals_after {
  if {abs($after - $before) > abs($largest)} {
    set largest [expr {$after - $before}]
  }
}
utl::report [format "Clock arrival at the %d listed registers moved by at most %+.2f ps" [llength $register_names] \
  $largest]
foreach inst $new_registers {
  set name [$inst getName]
  set clock [get_pins $name/CLK]
  utl::report [format "New register %s: clock arrival %.1f ps, neighbour's %.1f ps" $name \
    [get_property $clock arrival_max_rise] \
    [get_property [get_pins [dict get $neighbours $name]/CLK] arrival_max_rise]]
}
