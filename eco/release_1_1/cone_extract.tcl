source flow/open.tcl
read_libraries $::env(LIBS_SLOW)
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(CONE_NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# register patterns, one a line; odb keeps a backslash before each bracket of a name
proc plain {name} {
  return [string map {\\ ""} $name]
}
set handle [open $::env(CONE_REGISTERS)]
set patterns [lmap line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  string map {[ \\[ ] \\]} $line
}]
close $handle

set registers {}
foreach pattern $patterns {
  set matched 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![string match $pattern [plain [$inst getName]]]} continue
    if {[$inst findITerm D] eq "NULL"} {
      utl::error FLW 801 "Register [$inst getName] has no D pin."
    }
    lappend registers $inst
    incr matched
  }
  if {$matched == 0} {
    utl::error FLW 802 "No register of $::env(CONE_NETLIST) matches $pattern."
  }
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [list iterm $term]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [list bterm $term]
    }
  }
  return {}
}

# each net of the cones once, from the registers' D pins back to register and macro outputs,
# ports and tie cells
set lines {}
set seen [dict create]
set gate_lines [dict create]
set gate_inputs [dict create]
set driven_by [dict create]
set gates 0
set pending [lmap inst $registers {
  set net [[$inst findITerm D] getNet]
  lappend lines [list register [plain [$inst getName]] [$net getName]]
  set net
}]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1

  set driver [driver_of $net]
  if {$driver eq ""} {
    utl::error FLW 803 "Net [$net getName] of a cone has no driver."
  }
  lassign $driver kind term
  if {$kind eq "bterm"} {
    lappend lines [list leaf [$net getName] port [$term getName]]
    continue
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  switch [$master getType] {
    CORE_TIEHIGH {
      lappend lines [list leaf [$net getName] constant 1]
      continue
    }
    CORE_TIELOW {
      lappend lines [list leaf [$net getName] constant 0]
      continue
    }
  }
  if {[$master isSequential] || [$master isBlock]} {
    lappend lines [list leaf [$net getName] pin [plain [$inst getName]] [[$term getMTerm] getName]]
    continue
  }

  set pins {}
  set inputs {}
  foreach pin [$inst getITerms] {
    set pin_net [$pin getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    lappend pins [[$pin getMTerm] getName] [$pin_net getName]
    if {[$pin getIoType] eq "INPUT"} {
      lappend pending $pin_net
      lappend inputs [$pin_net getName]
    } else {
      dict set driven_by [$pin_net getName] [plain [$inst getName]]
    }
  }
  dict set gate_lines [plain [$inst getName]] [list cell [plain [$inst getName]] [$master getName] $pins]
  dict set gate_inputs [plain [$inst getName]] $inputs
  incr gates
}

# gates after the gates that drive them, so that each is built once its inputs are
proc level_of {gate} {
  if {[dict exists $::levels $gate]} {
    return [dict get $::levels $gate]
  }
  set level 0
  foreach net [dict get $::gate_inputs $gate] {
    if {[dict exists $::driven_by $net]} {
      set level [expr {max($level, [level_of [dict get $::driven_by $net]] + 1)}]
    }
  }
  dict set ::levels $gate $level
  return $level
}
set levels [dict create]
set order [lsort -integer -index 1 [lmap gate [dict keys $gate_lines] {list $gate [level_of $gate]}]]
foreach item $order {
  lappend lines [dict get $gate_lines [lindex $item 0]]
}

set handle [open $::env(CONE_OUTPUT) w]
puts $handle [join $lines "\n"]
close $handle
set leaves [llength [lsearch -all -index 0 $lines leaf]]
utl::report "Cones of [llength $registers] registers: $gates gates, $leaves leaves, written to $::env(CONE_OUTPUT)"
