# the top's trees against the partitions' registers: the partitions' own insertion is read from
# their slow view, since the top sees only their clock pins

# the earliest and latest register of a partition clock pin, from the view's clock tree paths
proc clock_tree_path {file pin} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [regsub -all { } [string range $text $start $end] ""]
  lmap side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $body -> delay]} {
      utl::error FLW 401 "No ${side}_clock_tree_path on $pin in $file."
    }
    set delay
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the constraints' late derate: flat timing, like this session's trees, reads the partition's own
# cells with it, and the view's insertion carries none; compared underated, the top's trees came out
# some 14 ps early against the partitions' registers in flat timing
proc late_derate {} {
  set handle [open $::env(SDC)]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s*$} $text -> derate]} {
    utl::error FLW 402 "No late derate in $::env(SDC)."
  }
  return $derate
}

# partitions from the south, and the mean of each clock's internal insertion, late-derated
proc read_partitions {} {
  global partitions internal earliest latest
  set block [ord::get_db_block]
  set partitions [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
    list $inst [lindex [$inst getLocation] 1]
  }]]
  set partitions [lmap item $partitions {lindex $item 0}]
  set partition_lib [lsearch -inline -glob $::env(LIBS_SLOW) */$::env(PARTITION)_*.lib]
  foreach clock {core_clk ring_clk} {
    lassign [clock_tree_path $partition_lib $clock] earliest($clock) latest($clock)
    set internal($clock) [expr {[late_derate] * ($earliest($clock) + $latest($clock)) / 2.0}]
    utl::report [format "Partition insertion of %s at SS: %.1f to %.1f ps, %.1f ps late-derated at the mean" \
      $clock $earliest($clock) $latest($clock) $internal($clock)]
  }
}

# the latest arrival at the slow corner at each partition's clock pin, its own insertion added
proc partition_arrivals {clock} {
  global partitions internal
  lmap inst $partitions {
    expr {[get_property [get_pins [$inst getName]/$clock] arrival_max_rise] + $internal($clock)}
  }
}

# the mean arrival of a tree's leaves, or of the partitions' registers
proc group_mean {clock name} {
  if {$name eq "partitions"} {
    return [mean [partition_arrivals $clock]]
  }
  mean [dict values [leaf_arrivals ${name}_leaf_*]]
}

# every tree and the partitions arrive together: a delay buffer ahead of each tree, or ahead of the
# partitions' legs, that is early against the latest of them by more than 10 ps, sized to bring it
# nearest the latest; placement parasitics are estimated again after each change, extracted ones
# stay as read
proc align {clock trees legs parasitics} {
  set inserted 0
  # on extracted wires a single round: the nets that insert_buffer splits lose their wires, so a second
  # reading is early by the trunk's wire and each round stacks buffers on the last (a routed top gained
  # ten on the partitions' legs and 200 ps); realign sizes the buffers once they are routed
  set rounds [expr {$parasitics eq "extracted" ? 1 : 20}]
  for {set round 0} {$round < $rounds} {incr round} {
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    }
    set means [dict create partitions [group_mean $clock partitions]]
    foreach tree $trees {
      dict set means $tree [group_mean $clock $tree]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    utl::report "$clock: [join [lmap {name value} $means {format "%s %.1f" $name $value}] {, }] ps"
    set early [lmap {name value} $means {
      if {$value > $latest - 10.0} continue
      set name
    }]
    if {[llength $early] == 0} break
    foreach name $early {
      set loads [expr {$name eq "partitions" ? [lmap leg $legs {get_pins $leg/A}] : [get_pins ${name}_top/A]}]
      set added {}
      foreach load $loads {
        insert_buffer -load_pins $load -buffer_cell $::env(CTS_DELAY_BUFFER) \
          -buffer_name clock_delay -net_name clock_delay_out
        lappend added [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]
        dict lappend ::aligned [list $clock $name] [[lindex $added end] getName]
        incr inserted
      }
      set best ""
      set best_error 1e9
      foreach size $::env(CTS_LEAF_SIZES) {
        foreach inst $added {
          replace_cell [$inst getName] $size
        }
        if {$parasitics eq "placement"} {
          estimate_parasitics -placement
        }
        set error [expr {abs([group_mean $clock $name] - $latest)}]
        if {$error < $best_error} {
          set best $size
          set best_error $error
        }
      }
      foreach inst $added {
        replace_cell [$inst getName] $best
      }
      # the next tree's insert_buffer stops on parasitics left stale by the resizing (EST-0104)
      if {$parasitics eq "placement"} {
        estimate_parasitics -placement
      }
    }
  }
  return $inserted
}

# the delay buffers that align added, sized again on the routed wires: insert_buffer leaves the net
# that it splits without its extracted wire, so on extracted parasitics align reads each new buffer
# without the wire ahead of it (two buffers ahead of the strip's tree, estimated at 34.2 ps, gave
# 43.5 ps once routed, and its far egress registers came 8 ps after the partitions' latest). On the
# extracted wires of the routed buffers, each group's buffers take the size, all alike, that brings
# its mean nearest the latest of the other groups; returns the changes as a list of instance and
# master names, the buffers left at their present size
proc realign {clock trees} {
  if {![info exists ::aligned]} {
    return {}
  }
  set changes {}
  dict for {key insts} $::aligned {
    lassign $key aligned_clock name
    if {$aligned_clock ne $clock} continue
    set others [lmap group [concat partitions $trees] {
      if {$group eq $name} continue
      group_mean $clock $group
    }]
    set target [tcl::mathfunc::max {*}$others]
    set before [group_mean $clock $name]
    set present [lmap inst $insts {[[[ord::get_db_block] findInst $inst] getMaster] getName}]
    set best ""
    set best_error [expr {abs($before - $target)}]
    foreach size $::env(CTS_LEAF_SIZES) {
      foreach inst $insts {
        replace_cell $inst $size
      }
      set error [expr {abs([group_mean $clock $name] - $target)}]
      if {$error < $best_error - 0.5} {
        set best $size
        set best_error $error
      }
    }
    foreach inst $insts size $present {
      replace_cell $inst $size
    }
    utl::report [format "%s: %s on the routed wires %.1f ps against %.1f, its %d delay buffers %s" $clock $name \
      $before $target [llength $insts] [expr {$best eq "" ? "kept" : "to be $best, [format %.1f $best_error] ps off"}]]
    if {$best ne ""} {
      foreach inst $insts {
        lappend changes $inst $best
      }
    }
  }
  return $changes
}
