read_db $::env(ODB)
set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]

# the flow's settings that built this database
set settings {}
set setting_files [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : [glob -nocomplain [file dirname $::env(ODB)]/*.settings]}]
foreach file $setting_files {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
}

set misses 0
proc report_item {name passed text} {
  puts [format "%-5s %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::misses
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc setting {key} {
  if {![dict exists $::settings $key]} {
    return ""
  }
  return [dict get $::settings $key]
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

set macros {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  if {[string match fakeram* [$master getName]]} {
    lappend srams $inst
  }
}

# outline: the partition is a 1:3.5 rectangle, long side east-west, and the top is square
set width [microns [$die dx]]
set height [microns [$die dy]]
set ratio [expr {$width / $height}]
set wanted [expr {$level eq "txs_stream" ? 3.5 : 1.0}]
report_item outline [expr {abs($ratio / $wanted - 1) <= 0.01}] \
  [format "die %.2f x %.2f um, aspect %.3f against %.1f within 1%%" $width $height $ratio $wanted]

# utilization: cells, taps and macros over the core
# the 54% plan is for the final database, so placed cells are grown by 15% first, the middle of the
# 8 to 24% seen from the scan netlist to routing; that spread moves the result about 2 points either way
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set final [expr {100 * (1.15 * $cell_area + $tap_area + $macro_area) / $core_area}]
set summary [format "placed %.1f%%, final with 15%% cell growth %.1f%%" $placed $final]
if {$level eq "txs_stream"} {
  set planned [setting UTILIZATION]
  report_item utilization [expr {$final >= 50 && $final <= 58 && $planned == 0.54}] \
    "$summary against 54% within 50 to 58%; the flow plans for [expr {$planned eq {} ? {nothing} : $planned}]"
} else {
  puts "INFO  utilization   $summary; the top has no planned figure"
}

# keep-outs: no row, and once legalized no cell, within the flow's halo of an SRAM
# a halo of 1 um or more keeps the rails and row ends off the SRAM outline and leaves via room at its pins
set halo [setting MACRO_HALO]
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set cells 0
set on_rows 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr cells
    incr on_rows [dict exists $row_origins [lindex [$inst getLocation] 1]]
  }
}
set legalized [expr {$cells && $on_rows == $cells}]
if {$halo eq ""} {
  report_item keep-outs 0 "the settings give no MACRO_HALO"
} else {
  set margin [ord::microns_to_dbu $halo]
  set intruders {}
  foreach sram $srams {
    set box [$sram getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
        lappend intruders "row [$row getName] at [$sram getName]"
      }
    }
    foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        lappend intruders "[$inst getName] at [$sram getName]"
      }
    }
  }
  report_item keep-outs [expr {$halo >= 1.0 && ![llength $intruders]}] \
    "halo $halo um around [llength $srams] SRAMs (at least 1 um), rows[expr {$legalized ? { and cells} : {}}] inside: [expr {[llength $intruders] ? [some $intruders] : 0}]"
}

# SRAMs on the south core edge, each pin edge facing logic across at least 5 um, room for the hold
# and repair buffers of its inputs; two pin edges that face each other share a channel of twice that
proc pin_side {inst} {
  set box [$inst getBBox]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x0 [expr {min($x0, [$pin xMin])}]
    set y0 [expr {min($y0, [$pin yMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]
    set y1 [expr {max($y1, [$pin yMax])}]
  }
  set gaps [dict create west [expr {$x0 - [$box xMin]}] east [expr {[$box xMax] - $x1}] \
    south [expr {$y0 - [$box yMin]}] north [expr {[$box yMax] - $y1}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

proc clearance {inst side} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set facing ""
  switch $side {
    west  { set clear [expr {[$box xMin] - [$core xMin]}] }
    east  { set clear [expr {[$core xMax] - [$box xMax]}] }
    south { set clear [expr {[$box yMin] - [$core yMin]}] }
    north { set clear [expr {[$core yMax] - [$box yMax]}] }
  }
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    set across [expr {$side in {west east} ? [$near yMax] > [$box yMin] && [$near yMin] < [$box yMax] \
      : [$near xMax] > [$box xMin] && [$near xMin] < [$box xMax]}]
    if {!$across} {
      continue
    }
    switch $side {
      west  { set gap [expr {[$box xMin] - [$near xMax]}] }
      east  { set gap [expr {[$near xMin] - [$box xMax]}] }
      south { set gap [expr {[$box yMin] - [$near yMax]}] }
      north { set gap [expr {[$near yMin] - [$box yMax]}] }
    }
    if {$gap >= 0 && $gap < $clear} {
      set clear $gap
      set facing $other
    }
  }
  return [list [microns $clear] $facing]
}

set opposite {west east east west south north north south}
set faults {}
set sides {}
foreach sram $srams {
  set side [pin_side $sram]
  lassign [clearance $sram $side] clear facing
  set needed 5.0
  if {$facing ne "" && $facing in $srams && [pin_side $facing] eq [dict get $opposite $side]} {
    set needed 10.0
  }
  lappend sides "[$sram getName] [$sram getOrient] $side [format %.1f $clear] um"
  if {$clear < $needed} {
    lappend faults "[$sram getName] has [format %.1f $clear] um before its $side pins (at least $needed)"
  }
  if {[[$sram getBBox] yMin] != [$core yMin]} {
    lappend faults "[$sram getName] is not on the south core edge"
  }
}
report_item srams [expr {[llength $srams] && ![llength $faults]}] \
  "[expr {[llength $faults] ? [some $faults] : [join $sides {; }]}]"

# partitions: one column on the west side, stream 0 at the south, mirrored in pairs, at most 12 um apart
if {$level eq "txs_top"} {
  set faults {}
  set previous ""
  foreach index {0 1 2 3} orientation {R0 MX R0 MX} {
    set inst [$block findInst u_stream$index]
    if {$inst eq "NULL"} {
      lappend faults "no u_stream$index"
      continue
    }
    if {[$inst getOrient] ne $orientation} {
      lappend faults "u_stream$index is [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    if {[microns [expr {[$box xMin] - [$die xMin]}]] > [microns [$die dx]] / 3} {
      lappend faults "u_stream$index is not on the west side"
    }
    if {$previous ne ""} {
      set below [$previous getBBox]
      set gap [microns [expr {[$box yMin] - [$below yMax]}]]
      if {[$box xMin] != [$below xMin]} {
        lappend faults "u_stream$index is not in line with the partition below"
      }
      if {$gap < 0 || $gap > 12} {
        lappend faults "u_stream$index stands [format %.2f $gap] um above the partition below"
      }
    }
    set previous $inst
  }
  report_item partitions [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [some $faults] : "four in a column, R0 MX R0 MX, gaps at most 12 um"}]
}

# pins on the sides of the architecture's port tables
proc bterm_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc side_of {box} {
  set die [[ord::get_db_block] getDieArea]
  set gaps [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

if {$level eq "txs_stream"} {
  set rules {
    {core_clk north middle} {ring_clk north middle}
    {dp_* west}
    {* east}
  }
} else {
  set rules {
    {core_clk south west_end}
    {dp0_* west stream0} {dp1_* west stream1} {dp2_* west stream2} {dp3_* west stream3}
    {bulk_* south east_half}
    {egress_* east} {credit_return east}
    {scan_*?1[5-9]? west channel12} {scan_*?2[0-9]? west channel12} {scan_*?3[0-2]? west channel12}
    {scan_*?3[3-9]? north west_half} {scan_*?4[01]? north west_half}
    {* south}
  }
}
set faults {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [bterm_box $bterm]
  if {$box eq ""} {
    lappend faults "$name is not placed"
    continue
  }
  incr count
  foreach rule $rules {
    lassign $rule pattern side where
    if {[string match $pattern $name]} {
      break
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {double($x - [$die xMin]) / [$die dx]}]
  if {[side_of $box] ne $side} {
    lappend faults "$name on the [side_of $box] side, not $side"
  } elseif {$where eq "middle" && ($along < 1 / 3.0 || $along > 2 / 3.0)} {
    lappend faults "$name outside the middle third"
  } elseif {$where eq "west_end" && $along > 0.25} {
    lappend faults "$name outside the west quarter"
  } elseif {$where eq "east_half" && $along < 0.5} {
    lappend faults "$name in the west half"
  } elseif {$where eq "west_half" && $along > 0.5} {
    lappend faults "$name in the east half"
  } elseif {[string match channel* $where]} {
    set south [[$block findInst u_stream[string index $where end-1]] getBBox]
    set north [[$block findInst u_stream[string index $where end]] getBBox]
    if {$y < [$south yMax] || $y > [$north yMin]} {
      lappend faults "$name outside the channel between u_stream[string index $where end-1] and u_stream[string index $where end]"
    }
  } elseif {[string match stream* $where]} {
    set partition [$block findInst u_stream[string index $where end]]
    set span [$partition getBBox]
    set slack [ord::microns_to_dbu 6]
    if {$y < [$span yMin] - $slack || $y > [$span yMax] + $slack} {
      lappend faults "$name beyond the stretch of u_stream[string index $where end]"
    }
  }
}
report_item pins [expr {$count && ![llength $faults]}] \
  "$count pins[expr {[llength $faults] ? ", [llength $faults] misplaced: [some $faults]" : " on their sides"}]"

# scan chains, traced from each scan_in through buffers to the next scan input or scan port
proc buffer_like {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc next_stops {net} {
  set stops {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
          lappend stops [list macro [$inst getName]/[[$iterm getMTerm] getName]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[buffer_like $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend waiting [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

# the clock port that reaches a clock pin through buffers and clock gates
proc clock_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

if {$level eq "txs_stream"} {
  set chains {core_clk {0 1 2 3 4 5 6 7} ring_clk {8}}
  set passing {}
} else {
  set chains {core_clk {0 1 2 3} ring_clk {4}}
  set passing {}
  foreach stream {0 1 2 3} {
    foreach bit {0 1 2 3 4 5 6 7 8} {
      lappend passing [expr {5 + 9 * $stream + $bit}] u_stream$stream $bit
    }
  }
}
set planned [join [lmap {clock bits} $chains {format "%s:%s" $clock [expr {[llength $bits] > 1 ? "[lindex $bits 0]-[lindex $bits end]" : $bits}]}]]
set faults {}
if {[setting SCAN_CHAINS] ne $planned} {
  lappend faults "the flow's SCAN_CHAINS is '[setting SCAN_CHAINS]', not '$planned'"
}

set synchronizers {}
set handle [open [file dirname $::env(ODB)]/synchronizers.txt]
foreach prefix [split [string trim [read $handle]] "\n"] {
  lappend synchronizers "$prefix."
}
close $handle

proc synchronizer {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix $::synchronizers {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

set chained {}
set lengths {}
dict for {clock bits} $chains {
  foreach bit $bits {
    set port [$block findBTerm "scan_in\[$bit\]"]
    set stops [next_stops [$port getNet]]
    set length 0
    while {[llength $stops] == 1 && [lindex $stops 0 0] eq "flop"} {
      set flop [lindex $stops 0 1]
      if {[dict exists $chained $flop]} {
        lappend faults "chain $bit loops at [$flop getName]"
        break
      }
      dict set chained $flop $bit
      incr length
      if {[clock_of [$flop findITerm CLK]] ne $clock} {
        lappend faults "chain $bit holds [$flop getName] of another clock"
      }
      if {[synchronizer $flop]} {
        lappend faults "chain $bit holds the synchronizer stage [$flop getName]"
      }
      set stops [next_stops [[$flop findITerm QN] getNet]]
    }
    if {$stops ne [list [list port "scan_out\[$bit\]"]]} {
      set ends [lmap stop $stops {
        lassign $stop kind what
        expr {$kind eq "flop" ? [$what getName] : $what}
      }]
      lappend faults "chain $bit reaches [expr {[llength $ends] ? [join $ends { and }] : {nothing}}] after $length flip-flops, not scan_out\[$bit\]"
    }
    dict lappend lengths $clock $length
  }
}
foreach {bit partition inner} $passing {
  if {[next_stops [[$block findBTerm "scan_in\[$bit\]"] getNet]] ne [list [list macro $partition/scan_in\[$inner\]]]} {
    lappend faults "scan_in\[$bit\] does not go straight to $partition/scan_in\[$inner\]"
  }
  if {[next_stops [[[$block findInst $partition] findITerm "scan_out\[$inner\]"] getNet]] ne [list [list port "scan_out\[$bit\]"]]} {
    lappend faults "$partition/scan_out\[$inner\] does not go straight to scan_out\[$bit\]"
  }
}
dict for {clock counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  if {$longest > 1.1 * $shortest} {
    lappend faults "$clock chains of $shortest to $longest flip-flops differ by over 10%"
  }
}

# the kit has no scan flip-flop with an asynchronous set or reset, so those stay off the chains
set loose {}
set asynchronous 0
set spare_stages 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[string match DFFASR* [$master getName]]} {
    incr asynchronous
    continue
  }

  # spare synchronizer stages stay off the chains, as every synchronizer does
  if {[string match spare_* [$inst getName]] && [$master findMTerm SI] eq "NULL"} {
    incr spare_stages
    continue
  }
  if {![dict exists $chained $inst] && ![synchronizer $inst]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  lappend faults "[llength $loose] flip-flops on no chain: [some $loose]"
}
report_item scan [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [some $faults] : "[join [lmap {clock counts} $lengths {format "%s: %d chains, %d to %d flip-flops" $clock [llength $counts] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]}] {; }]; $asynchronous asynchronously reset flip-flops and $spare_stages spare synchronizer stages off the chains"}]

# routing layers: the partition stays at or below M6 with its supply pins on M6, the top at or below M7
set top_layer [expr {$level eq "txs_stream" ? "M6" : "M7"}]
set tech [[ord::get_db] getTech]
set ceiling [[$tech findLayer $top_layer] getRoutingLevel]
set faults {}
dict for {key value} $settings {
  foreach layer [regexp -all -inline {\mM\d+\M} $value] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $ceiling} {
      lappend faults "$key = $value"
    }
  }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $ceiling} {
        lappend faults "pin [$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $ceiling} {
        lappend faults "[$net getName] wire on [$layer getName]"
        break
      }
    }
  }
}
if {[dict keys $supply_layers] ne [list $top_layer]} {
  lappend faults "supply pins on [expr {[dict size $supply_layers] ? [join [dict keys $supply_layers]] : "no layer"}], not $top_layer"
}
report_item layers [expr {![llength $faults]}] \
  [expr {[llength $faults] ? "above $top_layer: [some [lsort -unique $faults]]" : "settings, pins and grid at or below $top_layer, supply pins on $top_layer"}]

if {$misses} {
  puts "$misses of the floorplan and scan targets missed"
  exit 1
}
puts "every floorplan and scan target met"
