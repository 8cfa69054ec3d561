# the clock port that a register's clock pin comes from, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# scan flip-flops by clock; every clock that has them must have chains
proc scan_registers {block chains} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend registers [clock_source [$inst findITerm CLK]] $inst
    }
  }

  set clocks [lmap spec $chains {lindex [split $spec :] 0}]
  foreach clock [dict keys $registers] {
    if {$clock ni $clocks} {
      utl::error FLW 202 "[llength [dict get $registers $clock]] scan flip-flops on '$clock', which has no chains."
    }
  }
  return $registers
}

# a buffer beside a scan port, between the net and a new one; returns the new net
proc buffer_port {bterm net} {
  global block buffer
  set name [string map {[ _ ] ""} [$bterm getName]]
  set inst [odb::dbInst_create $block $buffer ${name}_buffer]
  set inner [odb::dbNet_create $block ${name}_buffered]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $inner
  if {[$bterm getIoType] eq "OUTPUT"} {
    $bterm connect $inner
  }

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inner
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [$box xCenter] [$box yCenter]
}

proc distance {location point} {
  expr {abs([lindex $location 0] - [lindex $point 0]) + abs([lindex $location 1] - [lindex $point 1])}
}

# flip-flops in order from a net; returns the last one's output net
proc connect_chain {ordered previous} {
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# the output loses the constant that the RTL tied it to
proc end_chain {scan_out previous} {
  set tied [$scan_out getNet]
  $scan_out disconnect
  buffer_port $scan_out $previous
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
}

# the bits of one chain set: a range (first-last, or one bit) or a list (b,c,...)
proc chain_bits {bits} {
  if {[string match *,* $bits]} {
    return [split $bits ,]
  }
  lassign [split $bits -] first last
  if {$last eq ""} {
    set last $first
  }
  set chain_bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend chain_bits $bit
  }
  return $chain_bits
}

# a chain's scan flip-flops in order, traced from its scan output back to its scan input or to the
# partition pin that it leaves
proc chain_of {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  set chain {}
  while 1 {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$bit\]"] >= 0} break
    set inst [[$net getFirstOutput] getInst]
    if {[[$inst getMaster] isBlock]} break
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set chain [linsert $chain 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return $chain
}

# each chain reordered so that the flip-flops of a leaf buffer follow one another, in the order in
# which the stitched chain first reaches each leaf: a shift path that stays on one leaf shares its
# whole clock path, and only the steps between leaves need hold buffers; the last flip-flop stays
# last, since repair buffers on its output to the scan port may also drive its logic; returns the
# number of steps between leaves
proc reorder_chains_by_leaf {chains} {
  set links 0
  foreach spec $chains {
    lassign [split $spec :] clock bits
    foreach bit [chain_bits $bits] {
      set chain [chain_of $bit]
      set previous [[[lindex $chain 0] findITerm SI] getNet]
      set leaves {}
      foreach inst [lrange $chain 0 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      }
      foreach inst [concat {*}[dict values $leaves] [lindex $chain end]] {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      utl::report "Chain $bit on $clock: [llength $chain] flip-flops over [dict size $leaves] leaves"
      incr links [dict size $leaves]
    }
  }
  utl::report "Buffers left without loads by the new order, removed: [remove_unloaded_buffers]"
  return $links
}

# repair buffers on a chain's old steps drive nothing once the chain is reordered, and those before
# them may then drive nothing either; spare buffers drive nothing by design and stay
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set unloaded [lmap inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$inst findITerm A] eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]
        || [string match clock_* [$inst getName]] || [string match spare_* [$inst getName]]} continue
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      set inst
    }]
    if {![llength $unloaded]} break
    foreach inst $unloaded {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}
