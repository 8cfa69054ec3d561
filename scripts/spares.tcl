source flow/scan_chains.tcl
set misses 0
set revision $::env(REVISION)
proc report_item {passed name text} {
  puts [format "%-5s %-11s %-26s %s" [expr {$passed eq "info" ? "INFO" : $passed ? "PASS" : "FAIL"}] $::revision \
    $name $text]
  if {$passed ne "info" && !$passed} {
    incr ::misses
  }
}

proc open_level {file} {
  if {![file readable $file]} {
    report_item 0 read "$file is missing"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  if {[$db getChip] eq "NULL"} {
    report_item 0 read "$file holds no design"
    return ""
  }
  return [[$db getChip] getBlock]
}

proc microns {block dbu} {
  expr {double($dbu) / [$block getDbUnitsPerMicron]}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the plan: per cluster, per cluster with a register of the clock near it, and per ring node
# cluster, each kind as master or master/clock with its count
proc plan_items {items registers} {
  set kinds {}
  foreach item $items {
    if {$registers} {
      lassign [split $item :] clock master count
      set kind $master/$clock
    } else {
      lassign [split $item :] master count
      set kind $master
    }
    dict incr kinds $kind [expr {$count eq "" ? 1 : $count}]
  }
  return $kinds
}
set cluster_plan [dict merge [plan_items [list [lindex $::env(TIE_LOW) 0] [lindex $::env(TIE_HIGH) 0]] 0] \
  [plan_items $::env(SPARE_CELLS) 0]]
set register_plan [plan_items $::env(SPARE_REGISTERS) 1]
set ring_plan [plan_items $::env(SPARE_RING_REGISTERS) 1]
set plans [list $cluster_plan $register_plan $ring_plan]
set planned_clusters $::env(SPARE_CLUSTERS)
set reach $::env(SPARE_REACH)

set block [open_level $::env(DB)]
if {$block eq ""} {
  exit 1
}
report_item info read "$::env(DB)[expr {[info exists ::env(BASE_DB)] ? " against $::env(BASE_DB)" : ""}]"

# spares by cluster and kind, found by their name; a register's kind carries its clock
set spares {}
set cells {}
set design_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  set kind [$master getName]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && ![string match ICG* $kind]} {
    append kind /[clock_source $clock]
  }
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend spares $cluster $inst
    continue
  }
  lappend cells $inst
  if {[string match */* $kind]} {
    dict lappend design_registers $kind $inst
  }
}

proc kind_of {inst} {
  set kind [[$inst getMaster] getName]
  if {[$inst findITerm CLK] ne "NULL"} {
    append kind /[clock_source [$inst findITerm CLK]]
  }
  return $kind
}

# clusters and kinds against the plan
set ring_clusters 0
set register_clusters 0
set counts {}
set faults {}
dict for {cluster insts} $spares {
  set found {}
  foreach inst $insts {
    dict incr found [kind_of $inst]
  }
  set wanted $cluster_plan
  set ring 0
  set register 0
  foreach kind [dict keys $found] {
    incr ring [dict exists $ring_plan $kind]
    incr register [dict exists $register_plan $kind]
  }
  if {$register || $ring} {
    set wanted [dict merge $wanted $register_plan]
    incr register_clusters
  }
  if {$ring} {
    set wanted [dict merge $wanted $ring_plan]
    incr ring_clusters
  }
  dict for {kind count} $wanted {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != $count} {
      lappend faults "cluster $cluster has $have $kind of $count"
    }
  }
  dict for {kind count} $found {
    dict incr counts $kind $count
    if {![dict exists $wanted $kind]} {
      lappend faults "cluster $cluster has $count $kind, which the plan has not"
    }
  }
}
set clusters [dict size $spares]
report_item [expr {$clusters == $planned_clusters && $ring_clusters > 0 && ![llength $faults]}] clusters \
  "$clusters clusters ($planned_clusters planned), $register_clusters with registers, $ring_clusters at the ring\
 node[expr {[llength $faults] ? "; [join [lrange $faults 0 4] {; }]" : ""}]"
set total 0
foreach kind [dict keys [dict merge {*}$plans]] {
  set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set planned 0
  foreach plan $plans times [list $planned_clusters $register_clusters $ring_clusters] {
    if {[dict exists $plan $kind]} {
      incr planned [expr {$times * [dict get $plan $kind]}]
    }
  }
  report_item [expr {$have == $planned && $have > 0}] "kind $kind" "$have ($planned planned)"
  incr total $have
}
report_item info count [format "%d spares beside %d cells, %.2f%%" $total [llength $cells] \
  [expr {100.0 * $total / max(1, [llength $cells])}]]

# every register kind of the design has a spare of its clock
set missing [lmap kind [dict keys $design_registers] {
  if {[dict exists $counts $kind]} continue
  set kind
}]
report_item [expr {![llength $missing]}] "register kinds" \
  "[join [lsort [dict keys $design_registers]] {, }] in the design[expr {[llength $missing] ? \
  ", no spare of [join $missing {, }]" : ", each with spares"}]"

# unused: fixed, every input on a tie cell of its own cluster (an asynchronous set or clear on the
# tie-high cell, any other on the tie-low cell), the clock on a leaf of its clock, no output read but a
# scan register's by the chain; a synchronizer kind is on no chain
proc shares_leaf {net} {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && ![string match spare_* [[$term getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set faults {}
set own_leaves {}
dict for {cluster insts} $spares {
  foreach inst $insts {
    set name [$inst getName]
    set scan [expr {[$inst findITerm SI] ne "NULL"}]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "INPUT"} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        set source [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        switch -- $pin {
          CLK {
            set good [expr {$net ne "NULL" && $source ne "" && [clock_source $iterm] ne ""}]
            if {$good && ![shares_leaf $net]} {
              dict set own_leaves $source 1
            }
          }
          SE { set good [expr {$net ne "NULL" && [clock_source $iterm] eq "scan_en"}] }
          SI { set good [expr {$source ne "" && $source ne $name}] }
          SETN -
          RESETN { set good [regexp "^spare_${cluster}_TIEHI" $source] }
          default { set good [regexp "^spare_${cluster}_TIELO" $source] }
        }
        if {!$good} {
          lappend faults "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
        continue
      }
      set loads [expr {$net eq "NULL" ? {} : [lmap term [$net getITerms] {
        if {[$term getInst] eq $inst} continue
        set term
      }]}]
      set ports [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        set read [lmap term $loads {
          if {[regexp "^spare_${cluster}_" [[$term getInst] getName]]} continue
          set term
        }]
      } elseif {$scan} {
        if {![llength $loads] && !$ports} {
          lappend faults "$name/$pin feeds no chain"
        }
        set ports 0
        set read [lmap term $loads {
          if {[[$term getMTerm] getName] eq "SI" || [[$term getInst] findITerm A] ne "NULL"} continue
          set term
        }]
      } else {
        set read $loads
      }
      if {[llength $read] || $ports} {
        lappend faults "$name/$pin read by [join [lmap term [lrange $read 0 2] {$term getName}] { }]"
      }
    }
  }
}
set shown [join [lrange $faults 0 4] "; "]
if {[llength $faults] > 5} {
  append shown "; and [expr {[llength $faults] - 5}] more"
}
report_item [expr {![llength $faults]}] unused \
  [expr {[llength $faults] ? $shown : "every spare fixed, tied in its cluster, clocked on a leaf and unread"}]
set leaves [lsort [dict keys $own_leaves]]
report_item info leaves \
  "[llength $leaves] clock leaves drive spare registers only[expr {[llength $leaves] ? ": [join $leaves {, }]" : ""}]"

# the largest distance from a cell to the nearest spare of each kind: every standard cell for the
# cluster kinds, every register of the clock for the register kinds, every ring_clk register for the
# ring node's
proc farthest {block sources targets} {
  set size [expr {35 * [$block getDbUnitsPerMicron]}]
  foreach target $targets {
    lassign [center $target] x y
    lappend buckets([expr {$x / $size}],[expr {$y / $size}]) [list $x $y]
  }
  set worst 0
  set worst_cell ""
  foreach source $sources {
    lassign [center $source] x y
    set nearest ""
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$x / $size + $dx}],[expr {$y / $size + $dy}]
        if {![info exists buckets($key)]} continue
        foreach point $buckets($key) {
          set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    if {$nearest eq "" || $nearest > $size} {
      foreach target $targets {
        lassign [center $target] tx ty
        set distance [expr {hypot($tx - $x, $ty - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest ne "" && $nearest > $worst} {
      set worst $nearest
      set worst_cell [$source getName]
    }
  }
  list [microns $block $worst] $worst_cell
}

set by_kind {}
dict for {cluster insts} $spares {
  foreach inst $insts {
    dict lappend by_kind [kind_of $inst] $inst
  }
}
proc registers_of {clock} {
  set found {}
  dict for {kind insts} $::design_registers {
    if {[string match */$clock $kind]} {
      lappend found {*}$insts
    }
  }
  return $found
}

foreach kind [dict keys [dict merge {*}$plans]] {
  if {[dict exists $cluster_plan $kind]} {
    set sources $cells
    set what "standard cell"
  } elseif {[dict exists $ring_plan $kind]} {
    set sources [registers_of ring_clk]
    set what "ring_clk register"
  } else {
    set clock [lindex [split $kind /] 1]
    set sources [registers_of $clock]
    set what "$clock register"
  }
  set targets [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : {}}]
  if {![llength $targets] || ![llength $sources]} {
    report_item 0 "reach $kind" "no spare of this kind, or no $what to reach"
    continue
  }
  lassign [farthest $block $sources $targets] worst cell
  report_item [expr {$worst <= $reach}] "reach $kind" [format "%.1f um from %s (at most %s um, from every %s)" \
    $worst $cell $reach $what]
}

# the revision's spares against its base's: same master, place, orientation and nets
if {[info exists ::env(BASE_DB)]} {
  set base [open_level $::env(BASE_DB)]
  if {$base ne ""} {
    set faults {}
    set compared 0
    foreach inst [$base getInsts] {
      set name [$inst getName]
      if {![string match spare_* $name]} continue
      incr compared
      set other [$block findInst $name]
      if {$other eq "NULL"} {
        lappend faults "$name removed"
        continue
      }
      if {[[$other getMaster] getName] ne [[$inst getMaster] getName]} {
        lappend faults "$name resized"
      }
      if {[$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
        lappend faults "$name moved"
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set other_net [[$other findITerm $pin] getNet]
        set before [expr {$net eq "NULL" ? "" : [$net getName]}]
        set after [expr {$other_net eq "NULL" ? "" : [$other_net getName]}]
        if {$before ne $after} {
          lappend faults "$name/$pin from '$before' to '$after'"
        } elseif {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          set terms [lsort [lmap term [$net getITerms] {$term getName}]]
          set other_terms [lsort [lmap term [$other_net getITerms] {$term getName}]]
          if {$terms ne $other_terms} {
            lappend faults "$name/$pin net $before changed its pins"
          }
        }
      }
    }
    set added [expr {[dict size $spares] ? [tcl::mathop::+ {*}[lmap {cluster insts} $spares {llength $insts}]] - \
      $compared + [llength [lsearch -all -glob $faults "* removed"]] : 0}]
    report_item [expr {$compared > 0 && ![llength $faults] && $added == 0}] "against base" \
      "$compared spares of the base compared, [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : \
      "none moved, resized, rewired or removed"}], $added added"
  }
}

if {$misses} {
  exit 1
}
