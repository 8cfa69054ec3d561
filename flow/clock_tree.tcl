# a clock tree built level by level: each level splits its loads in halves along the longer side
# of their box until a part is small enough, and drives each part from a buffer at its centre;
# every load of a tree passes the same number of levels, and a level's nets span alike

proc load_location {load} {
  set box [$load getBBox]
  list [$box xCenter] [$box yCenter]
}

# parts of at most limit loads whose box has a half perimeter of at most span um
proc split_loads {loads limit span} {
  set points [lmap load $loads {concat [list $load] [load_location $load]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width + $height <= [ord::microns_to_dbu $span]} {
    return [list $loads]
  }
  set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_loads [lrange $sorted $half end] $limit $span]
}

# x y, or just above a macro where that is inside one
proc clear_of_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set y [expr {[$box yMax] + [ord::microns_to_dbu 1.5]}]
    }
  }
  list $x $y
}

# a buffer placed at x y, clear of the macros, driving a new net
proc add_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  lassign [clear_of_macros $x $y] x y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# one level: a buffer for each part, driving the part; returns the buffers' inputs
proc drive_parts {parts master prefix} {
  set inputs {}
  foreach part $parts {
    set xs [lmap load $part {lindex [load_location $load] 0}]
    set ys [lmap load $part {lindex [load_location $load] 1}]
    set name ${prefix}_[llength $inputs]
    set buffer [add_clock_buffer $master $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set net [[$buffer findITerm Y] getNet]
    foreach load $part {
      $load disconnect
      $load connect $net
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# the tree of a group of loads under the net source: leaves, then the given number of branch levels
# of at most four loads each (the lower ones within spans, so that no branch mixes near and far
# loads), then one buffer beside the source's driver at x y; extra loads (SRAM clock drivers)
# join the first branch level, in parallel with the leaves
proc build_tree {name source loads levels x y {extra {}}} {
  set db [ord::get_db]
  set loads [drive_parts [split_loads $loads $::env(CTS_CLUSTER_SIZE) $::env(CTS_CLUSTER_DIAMETER)] \
    [$db findMaster $::env(CTS_LEAF_BUFFER)] ${name}_leaf]
  set loads [concat $loads $extra]
  for {set level 1} {$level <= $levels} {incr level} {
    set master [$db findMaster [expr {$level == 1 ? $::env(CTS_BRANCH_BUFFER) : $::env(CTS_TRUNK_BUFFER)}]]
    set span [lindex [concat $::env(CTS_BRANCH_SPANS) 1e6 1e6 1e6] [expr {$level - 1}]]
    set loads [drive_parts [split_loads $loads 4 $span] $master ${name}_branch$level]
  }
  set top [add_clock_buffer [$db findMaster $::env(CTS_TRUNK_BUFFER)] ${name}_top $x $y]
  set net [[$top findITerm Y] getNet]
  foreach load $loads {
    $load connect $net
  }
  [$top findITerm A] connect $source
  utl::report "Clock tree $name: [llength $loads] branches under its top buffer"
  return $top
}

# the latest arrival at the slow corner among the registers of each leaf buffer whose name matches
proc leaf_arrivals {pattern} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set latest 0.0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load getInst] eq $inst} continue
      set pin [get_pins [$load getName]]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    dict set arrivals $inst $latest
  }
  return $arrivals
}

# the leaf buffers under a clock buffer
proc leaves_below {inst} {
  if {[string match *_leaf_* [$inst getName]]} {
    return [list $inst]
  }
  set leaves {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    set below [$load getInst]
    if {$below ne $inst && [$below findITerm A] ne "NULL" && [string match clock_* [$below getName]]} {
      lappend leaves {*}[leaves_below $below]
    }
  }
  return $leaves
}

# buffers of one level sized a step at a time, timed with the given parasitics (none: those read
# from an extraction), until the mean arrival of the registers under each is within the tolerance
# of the mean of all leaves of its clock as the level started; each clock is a list of tree names;
# a buffer turns no way back, one whose output slew is over the limit is not made smaller, and one
# far too early at its smallest waits behind a delay buffer, except on extracted parasitics
proc balance_level {pattern sizes clocks parasitics} {
  set sizes [lmap name $sizes {[ord::get_db] findMaster $name}]
  set buffers [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    list $inst [leaves_below $inst]
  }]
  set direction {}
  for {set pass 0} {$pass < 8} {incr pass} {
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    set resized 0
    foreach trees $clocks {
      set arrivals [dict merge {*}[lmap tree $trees {leaf_arrivals ${tree}_leaf_*}]]
      if {$pass == 0} {
        set means($trees) [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
      }
      set mean $means($trees)
      foreach entry $buffers {
        lassign $entry inst leaves
        if {![dict exists $arrivals [lindex $leaves 0]]} continue
        set arrival [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {dict get $arrivals $leaf}]] / [llength $leaves]}]
        set size [lsearch $sizes [$inst getMaster]]
        set slew [get_property [get_pins [$inst getName]/Y] slew_max]
        set step 0
        if {$arrival > $mean + $::env(CTS_TOLERANCE) && $size < [llength $sizes] - 1} {
          set step 1
        } elseif {$arrival < $mean - $::env(CTS_TOLERANCE) && $size > 0 && $slew < $::env(CTS_SLEW_LIMIT)} {
          set step -1
        } elseif {$arrival < $mean - 3 * $::env(CTS_TOLERANCE) && $parasitics ne ""} {
          lassign [$inst getLocation] x y
          while {[[ord::get_db_block] findInst clock_delay_[incr ::clock_delays]] ne "NULL"} {}
          set delay [add_clock_buffer [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] \
            clock_delay_$::clock_delays $x $y]
          set input [$inst findITerm A]
          [$delay findITerm A] connect [$input getNet]
          $input disconnect
          $input connect [[$delay findITerm Y] getNet]
          incr resized
          continue
        }
        if {$step == 0 || [dict exists $direction $inst] && [dict get $direction $inst] != $step} continue
        $inst swapMaster [lindex $sizes [expr {$size + $step}]]
        dict set direction $inst $step
        incr resized
      }
    }
    utl::report "Sizing $pattern, pass $pass: $resized resized"
    if {$resized == 0} break
  }
}

# the point halfway along the wire from x0 y0 to x y; where the straight midpoint is on a macro, the
# wire runs along the macro's north edge, and the point is taken halfway along that detour
proc midway {x0 y0 x y} {
  set middle [list [expr {($x + $x0) / 2}] [expr {($y + $y0) / 2}]]
  lassign [clear_of_macros {*}$middle] xm ym
  if {$ym == [lindex $middle 1]} {
    return $middle
  }
  set half [expr {(abs($ym - $y0) + abs($x - $x0) + abs($ym - $y)) / 2}]
  if {$half <= abs($ym - $y0)} {
    return [list $x0 [expr {$y0 + ($ym > $y0 ? $half : -$half)}]]
  }
  set half [expr {$half - abs($ym - $y0)}]
  if {$half <= abs($x - $x0)} {
    return [list [expr {$x0 + ($x > $x0 ? $half : -$half)}] $ym]
  }
  list $x [expr {$ym + ($y > $ym ? 1 : -1) * ($half - abs($x - $x0))}]
}

# a load farther than distance um from its clock buffer gets a repeater halfway, since on such a
# wire the resistance, not the driver, sets the slew; with around_macros the repeater stands halfway
# along the wire's way round a macro, so that one repeater serves where a second would otherwise follow
proc add_repeaters {distance {master ""} {around_macros 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$master eq "" ? $::env(CTS_BRANCH_BUFFER) : $master}]]
  set limit [ord::microns_to_dbu $distance]
  set drivers [lmap inst [$block getInsts] {
    if {![string match clock_* [$inst getName]] || [$inst findITerm Y] eq "NULL"} continue
    set inst
  }]
  set count 0
  set added 0
  foreach driver $drivers {
    lassign [load_location [$driver findITerm Y]] x0 y0
    set net [[$driver findITerm Y] getNet]
    set far [lmap load [$net getITerms] {
      if {[$load getInst] eq $driver} continue
      lassign [load_location $load] x y
      if {abs($x - $x0) + abs($y - $y0) <= $limit} continue
      set load
    }]
    foreach load $far {
      lassign [load_location $load] x y
      set name [$driver getName]_repeat[incr count]
      while {[$block findInst $name] ne "NULL"} {
        set name [$driver getName]_repeat[incr count]
      }
      if {$around_macros} {
        lassign [midway $x0 $y0 $x $y] x y
      } else {
        set x [expr {($x + $x0) / 2}]
        set y [expr {($y + $y0) / 2}]
      }
      set repeater [add_clock_buffer $master $name $x $y]
      $load disconnect
      $load connect [[$repeater findITerm Y] getNet]
      [$repeater findITerm A] connect $net
      incr added
    }
  }
  utl::report "Clock repeaters: $added loads farther than $distance um from their buffer"
}
