source flow/open.tcl
source flow/scan_chains.tcl
open_design $::env(BUILD_DIR)/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# rows by their south edge
set rows {}
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc on_row {x y} {
  global rows core row_height
  set south [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  if {![dict exists $rows $south]} {
    return 0
  }
  foreach row [dict get $rows $south] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      return 1
    }
  }
  return 0
}

# Candidates are served in turn: the point with the fewest candidates in reach goes first, to the
# candidate in its reach that covers most open points, and a point out of every candidate's reach
# goes to the nearest one. A chosen candidate that the later ones make redundant is dropped.
# Returns the chosen candidates' indices.
proc cover {points candidates radius} {
  set size [expr {int($radius)}]
  set index 0
  foreach point $points {
    lassign $point x y
    lappend buckets([expr {$x / $size}],[expr {$y / $size}]) $index
    set options($index) {}
    set open($index) 1
    incr index
  }
  set index 0
  foreach candidate $candidates {
    lassign $candidate x y
    set reach($index) {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$x / $size + $dx}],[expr {$y / $size + $dy}]
        if {![info exists buckets($key)]} continue
        foreach point $buckets($key) {
          lassign [lindex $points $point] px py
          if {hypot($px - $x, $py - $y) <= $radius} {
            lappend reach($index) $point
            lappend options($point) $index
          }
        }
      }
    }
    set gain($index) [llength $reach($index)]
    incr index
  }

  set left [llength $points]
  set chosen {}
  set forced {}
  while {$left > 0} {
    set point -1
    set fewest 0
    for {set index 0} {$index < [llength $points]} {incr index} {
      if {$open($index) && ($point < 0 || [llength $options($index)] < $fewest)} {
        set point $index
        set fewest [llength $options($index)]
      }
    }
    if {$fewest == 0} {
      lassign [lindex $points $point] px py
      set best -1
      set best_distance 0
      set index 0
      foreach candidate $candidates {
        lassign $candidate x y
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lappend forced $best
      set open($point) 0
      incr left -1
    } else {
      set best -1
      foreach candidate $options($point) {
        if {$best < 0 || $gain($candidate) > $gain($best)} {
          set best $candidate
        }
      }
    }
    if {$best ni $chosen} {
      lappend chosen $best
    }
    foreach covered $reach($best) {
      if {!$open($covered)} continue
      set open($covered) 0
      incr left -1
      foreach candidate $options($covered) {
        incr gain($candidate) -1
      }
    }
  }

  # redundant ones dropped, latest first
  for {set index 0} {$index < [llength $points]} {incr index} {
    set hits($index) 0
  }
  foreach candidate $chosen {
    foreach point $reach($candidate) {
      incr hits($point)
    }
  }
  set kept {}
  foreach candidate [lreverse $chosen] {
    set needed [expr {$candidate in $forced}]
    foreach point $reach($candidate) {
      if {$hits($point) == 1} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $candidate
    } else {
      foreach point $reach($candidate) {
        incr hits($point) -1
      }
    }
  }
  return [lsort -integer $kept]
}

# cluster sites: the points of a 2.5 um grid, core edges included, that lie on a row, so that no
# site is on a macro or its halo, and every point, and with it every standard cell, has a site
# within SPARE_RADIUS
set pitch [ord::microns_to_dbu 2.5]
set xs {}
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $pitch} {
  lappend xs $x
}
lappend xs [$core xMax]
set ys {}
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $pitch} {
  lappend ys $y
}
lappend ys [expr {[$core yMax] - 1}]
set points {}
foreach y $ys {
  foreach x $xs {
    if {[on_row $x $y]} {
      lappend points [list $x $y]
    }
  }
}
set radius [ord::microns_to_dbu $::env(SPARE_RADIUS)]
set sites [lmap index [cover $points $points $radius] {lindex $points $index}]
utl::report "Spare clusters: [llength $sites] over [llength $points] grid points within $::env(SPARE_RADIUS) um"

proc load_location {iterm} {
  set box [$iterm getBBox]
  list [$box xCenter] [$box yCenter]
}

# the design's registers by clock
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  dict lappend registers [clock_source $clock] [load_location $clock]
}
if {![dict exists $registers ring_clk]} {
  utl::error FLW 801 "No ring_clk register found for the ring node's spares."
}

# the ring node's clusters: the fewest that bring every ring_clk register within the same radius
set ring_registers [dict get $registers ring_clk]
set ring_sites [cover $ring_registers $sites $radius]
utl::report "Ring node clusters: [llength $ring_sites] for [llength $ring_registers] ring_clk registers"

# Spare registers go only to clusters that have a register of their clock within SPARE_REACH. A
# spare register out in a channel or band that holds no register drew the top's strip tree out
# along the north band, and its skew through the hierarchy rose from 64 to 146 ps.
proc near_register {clock x y} {
  global registers
  set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
  if {![dict exists $registers $clock]} {
    return 0
  }
  foreach point [dict get $registers $clock] {
    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# the cells of a cluster at x y, each as master and clock ("" for logic and ties)
proc cluster_cells {ring x y} {
  set cells {}
  foreach item $::env(SPARE_CELLS) {
    lassign [split $item :] master count
    for {set n 0} {$n < [expr {$count eq "" ? 1 : $count}]} {incr n} {
      lappend cells [list $master ""]
    }
  }
  set items $::env(SPARE_REGISTERS)
  if {$ring} {
    lappend items {*}$::env(SPARE_RING_REGISTERS)
  }
  foreach item $items {
    lassign [split $item :] clock master count
    if {!$ring && ![near_register $clock $x $y]} continue
    for {set n 0} {$n < [expr {$count eq "" ? 1 : $count}]} {incr n} {
      lappend cells [list $master $clock]
    }
  }
  list [list [lindex $::env(TIE_LOW) 0] tie] [list [lindex $::env(TIE_HIGH) 0] ""] {*}$cells
}

# row space that cells already hold for good: taps, macros and the spares placed so far
set taken {}
proc take {inst} {
  global taken row_height
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    take $inst
  }
}

# the free stretch of a row nearest to x that holds width; returns its west end, or "" if none
proc free_stretch {row x width} {
  global taken
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set edges [list [list [$box xMin] [$box xMin]] [list [$box xMax] [$box xMax]]]
  if {[dict exists $taken [$box yMin]]} {
    lappend edges {*}[dict get $taken [$box yMin]]
  }
  set edges [lsort -integer -index 0 $edges]
  set best ""
  set best_distance 0
  set west [$box xMin]
  foreach span $edges {
    lassign $span span_west span_east
    set east [expr {min($span_west, [$box xMax])}]
    if {$east - $west >= $width} {
      set start [expr {max($west, min($east - $width, $x - $width / 2))}]
      set start [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
      if {$start + $width <= $east} {
        set distance [expr {abs($start + $width / 2 - $x)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $start
          set best_distance $distance
        }
      }
    }
    set west [expr {max($west, $span_east)}]
  }
  return $best
}

# a cluster in the two rows with room nearest to x y, the cells shared out between them by width
proc place_cluster {cells x y} {
  global rows
  set masters [lmap cell $cells {[ord::get_db] findMaster [lindex $cell 0]}]
  set order {}
  set index 0
  foreach master $masters {
    lappend order [list $index [$master getWidth]]
    incr index
  }
  set order [lsort -integer -decreasing -index 1 $order]
  set groups {{} {}}
  set widths {0 0}
  foreach item $order {
    lassign $item index width
    set group [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset groups $group [concat [lindex $groups $group] $index]
    lset widths $group [expr {[lindex $widths $group] + $width}]
  }

  set near [lsort -integer -index 1 [lmap south [dict keys $rows] {
    list $south [expr {abs($south - $y)}]
  }]]
  set places {}
  foreach group $groups width $widths {
    set best ""
    foreach item $near {
      lassign $item south rise
      if {$best ne "" && $rise >= [lindex $best 0]} break
      if {[dict exists $places $south]} continue
      foreach row [dict get $rows $south] {
        set start [free_stretch $row $x $width]
        if {$start eq ""} continue
        set cost [expr {$rise + abs($start + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $south $row $start]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 802 "No row near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um holds a spare cluster."
    }
    lassign $best cost south row start
    dict set places $south [list $row $start $group]
  }
  return [list $masters $places]
}

# spares: named spare_CLUSTER_CELL_N, fixed, inputs on the cluster's tie-low cell, registers
# clocked on a leaf of their clock; a scan register's input takes its own output until the chains
# are stitched, and the synchronizer kinds stay out of the chains
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_pin [lindex $::env(TIE_LOW) 1]
set high_pin [lindex $::env(TIE_HIGH) 1]
set spares 0
set cluster 0
foreach site $sites {
  lassign $site x y
  set ring [expr {[lsearch -exact $ring_sites $cluster] >= 0}]
  set cells [cluster_cells $ring $x $y]
  lassign [place_cluster $cells $x $y] masters places
  set names {}
  set insts {}
  foreach cell $cells master $masters {
    lassign $cell name clock
    set kind [regsub {_ASAP7_75t_.*$} $name {}]
    if {$clock ni {"" tie}} {
      append kind _[regsub {_clk$} $clock {}]
    }
    set count [llength [lsearch -all -exact $names $kind]]
    lappend names $kind
    lappend insts [odb::dbInst_create $block $master spare_${cluster}_${kind}_$count]
  }

  dict for {south place} $places {
    lassign $place row start group
    set location $start
    foreach index $group {
      set inst [lindex $insts $index]
      $inst setOrient [$row getOrient]
      $inst setLocation $location $south
      $inst setPlacementStatus FIRM
      take $inst
      incr location [[$inst getMaster] getWidth]
    }
  }

  set tie [lindex $insts 0]
  set low [odb::dbNet_create $block [$tie getName]_$tie_pin]
  [$tie findITerm $tie_pin] connect $low

  # the active-low set and clear of an asynchronous spare register stay inactive on the tie-high cell
  set high NULL
  foreach inst [lrange $insts 1 end] cell [lrange $cells 1 end] {
    set clock [lindex $cell 1]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
      set pin [[$iterm getMTerm] getName]
      switch -- $pin {
        CLK { $iterm connect [$block findNet $clock] }
        SE { $iterm connect $scan_enable }
        SI {}
        SETN -
        RESETN {
          if {$high eq "NULL"} {
            set tie_high [lindex $insts 1]
            set high [odb::dbNet_create $block [$tie_high getName]_$high_pin]
            [$tie_high findITerm $high_pin] connect $high
          }
          $iterm connect $high
        }
        default { $iterm connect $low }
      }
    }
    if {[$inst findITerm SI] ne "NULL"} {
      set output [odb::dbNet_create $block [$inst getName]_QN]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
    }
    incr spares
  }
  incr spares
  incr cluster
}
global_connect

# area and count, and utilization without and with the spares
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
utl::report [format "Spares: %d cells in %d clusters (%d at the ring node), %.1f um2" $spares $cluster \
  [llength $ring_sites] $spare_area]
utl::report [format "Utilization %.1f%% without the spares, %.1f%% with them" \
  [expr {100 * ($used - $spare_area) / $core_area}] [expr {100 * $used / $core_area}]]

estimate_parasitics -placement
report_worst_slack -max
save_design spares
