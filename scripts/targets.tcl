set misses 0
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "txs_top"}]
proc report_item {passed name text} {
  puts [format "%-5s %-11s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $::revision $name $text]
  if {!$passed} {
    incr ::misses
  }
}

# a limit may be tightened from the environment for a test, never loosened
proc limit {name planned} {
  if {[info exists ::env($name)]} {
    return [expr {min($planned, $::env($name))}]
  }
  return $planned
}

# a level that can't be read fails, and the items that need it are left out
proc open_level {file} {
  if {![file readable $file]} {
    report_item 0 read "$file is missing"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    report_item 0 read "$file holds no design"
    return ""
  }
  return [$chip getBlock]
}

proc microns {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

# standard cells without fill and taps, their SLVT share, and the areas that utilization counts;
# spares count as cells, and are also counted apart
proc census {block} {
  set counts [dict create cells 0 slvt 0 cell_area 0.0 tap_area 0.0 macro_area 0.0 spares 0 spare_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    } elseif {$type eq "CORE_WELLTAP"} {
      dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
      dict incr counts cells
      dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
      if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
      }
      if {[string match spare_* [$inst getName]]} {
        dict incr counts spares
        dict set counts spare_area [expr {[dict get $counts spare_area] + $area}]
      }
    }
  }
  return $counts
}

set partition_odb [expr {[info exists ::env(PARTITION_ODB)] ? $::env(PARTITION_ODB) : "build/txs_stream/final.odb"}]
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/txs_top/final.odb"}]
puts [format "%-5s %-11s %-24s %s" INFO $revision read "$top_odb, $partition_odb"]
set partition [open_level $partition_odb]
set top [open_level $top_odb]
set counts {}
if {$partition ne ""} {
  dict set counts txs_stream [census $partition]
}
if {$top ne ""} {
  dict set counts txs_top [census $top]
}

# partition utilization: cells, taps and macros over the core, fill left out
if {$partition ne ""} {
  set band [limit UTILIZATION_BAND 2.0]
  set core [$partition getCoreArea]
  set core_area [expr {[microns $partition [$core dx]] * [microns $partition [$core dy]]}]
  dict with counts txs_stream {
    set used [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set without [expr {100 * ($cell_area - $spare_area + $tap_area + $macro_area) / $core_area}]
    report_item [expr {abs($used - 54) <= $band}] "utilization txs_stream" \
      [format "%.1f%% of a %.0f um2 core with spares, %.1f%% without (cells %.0f with %.0f of spares, taps %.0f,\
SRAMs %.0f um2), 54%% within %s points" $used $core_area $without $cell_area $spare_area $tap_area $macro_area $band]
  }

  # partition outline: 1:3.5
  set tolerance [limit ASPECT_TOLERANCE 2.0]
  set die [$partition getDieArea]
  set width [microns $partition [$die dx]]
  set height [microns $partition [$die dy]]
  set aspect [expr {$width / $height}]
  report_item [expr {abs($aspect / 3.5 - 1) * 100 <= $tolerance}] "aspect txs_stream" \
    [format "die %.3f x %.3f um, %.3f, 3.5 within %s%%" $width $height $aspect $tolerance]
}

# top outline: square
if {$top ne ""} {
  set die [$top getDieArea]
  report_item [expr {[$die dx] == [$die dy]}] "square txs_top" \
    [format "die %.3f x %.3f um" [microns $top [$die dx]] [microns $top [$die dy]]]
}

# gaps between neighbouring partitions, edge to edge: the longest link of those that join the four
# at the least distance
proc distance {block first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  set x [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set y [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  if {!$x && !$y} {
    return -1
  }
  return [microns $block [expr {hypot($x, $y)}]]
}

set copies 4
if {$top ne ""} {
  set gap_limit [limit PARTITION_GAP 12.0]
  set partitions {}
  set faults {}
  for {set index 0} {$index < $copies} {incr index} {
    set inst [$top findInst u_stream$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "txs_stream" || ![$inst isPlaced]} {
      lappend faults "u_stream$index is not a placed txs_stream"
    } else {
      lappend partitions $inst
    }
  }
  set joined [lrange $partitions 0 0]
  set left [lrange $partitions 1 end]
  set links {}
  while {[llength $left]} {
    set best ""
    foreach inside $joined {
      foreach outside $left {
        set gap [distance $top $inside $outside]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $inside $outside]
        }
      }
    }
    lassign $best gap inside outside
    lappend joined $outside
    set left [lsearch -all -inline -not -exact $left $outside]
    lappend links [format "%s-%s %s" [$inside getName] [$outside getName] \
      [expr {$gap < 0 ? "overlap" : [format "%.2f um" $gap]}]]
    if {$gap < 0 || $gap > $gap_limit} {
      lappend faults "[$inside getName] and [$outside getName] [expr {$gap < 0 ? "overlap" : "too far apart"}]"
    }
  }
  foreach first $partitions {
    foreach second [lrange $partitions [expr {[lsearch -exact $partitions $first] + 1}] end] {
      if {[distance $top $first $second] < 0 && "[$first getName] and [$second getName] overlap" ni $faults} {
        lappend faults "[$first getName] and [$second getName] overlap"
      }
    }
  }
  report_item [expr {![llength $faults]}] "partition gaps txs_top" \
    "[join $links {, }] (at most $gap_limit um)[expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"
}

# spares of each level
dict for {level figures} $counts {
  set cells [dict get $figures cells]
  puts [format "%-5s %-11s %-24s %s" INFO $revision "spares $level" [format "%d cells, %.2f%% of the %d cells\
without them, %.1f um2" [dict get $figures spares] [expr {100.0 * [dict get $figures spares] / max(1, $cells - \
[dict get $figures spares])}] [expr {$cells - [dict get $figures spares]}] [dict get $figures spare_area]]]
}

# SLVT share of the standard cells, fill and taps left out, spares counted as any cell, per level and
# with every copy counted
set slvt_limit [limit SLVT_LIMIT 35.0]
if {[dict size $counts] == 2} {
  dict set counts total cells [expr {[dict get $counts txs_top cells] + $copies * [dict get $counts txs_stream cells]}]
  dict set counts total slvt [expr {[dict get $counts txs_top slvt] + $copies * [dict get $counts txs_stream slvt]}]
  dict set counts total spares \
    [expr {[dict get $counts txs_top spares] + $copies * [dict get $counts txs_stream spares]}]
}
dict for {level figures} $counts {
  set cells [dict get $figures cells]
  set slvt [dict get $figures slvt]
  if {!$cells} {
    report_item 0 "slvt $level" "no standard cells"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  report_item [expr {$share <= $slvt_limit}] "slvt $level" \
    [format "%.1f%%, %d of %d cells with %d spares (at most %s%%)" $share $slvt $cells [dict get $figures spares] \
      $slvt_limit]
}

# cells of all levels against the planned total
if {[dict exists $counts total]} {
  set planned 145200
  set cell_tolerance [limit CELL_TOLERANCE 10.0]
  set total [dict get $counts total cells]
  set off [expr {100.0 * ($total - $planned) / $planned}]
  report_item [expr {abs($off) <= $cell_tolerance}] "cells total" \
    [format "%d with %d spares, top %d and %d x %d, %+.1f%% against the planned %d (within %s%%)" $total \
      [dict get $counts total spares] [dict get $counts txs_top cells] $copies [dict get $counts txs_stream cells] \
      $off $planned $cell_tolerance]
}

if {$misses} {
  exit 1
}
