# the cone description that eco/cone_extract.tcl writes: register, cell and leaf lines
proc read_cones {file} {
  set handle [open $file]
  set lines [lmap line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    set line
  }]
  close $handle
  foreach line $lines {
    if {[lindex $line 0] ni {register cell leaf}} {
      utl::error FLW 811 "Unreadable line in $file: $line"
    }
  }
  return $lines
}

# a cell by the name that synthesis gave it; odb keeps a backslash before each bracket
proc find_cell {block name} {
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 812 "Cell $name of the cones is not in the database."
}

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return NULL
}

proc driver_term_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return NULL
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc term_location {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cells that a sweep never removes: registers, macros, clock-tree cells and port buffers
proc protected_cell {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 1
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# a cell of the base with the same function on the same input nets, whose output can stand in for
# a new cell's; kit cells differ in drive strength and threshold only after the x. New cells are
# never shared, since synthesis splits a fanout over several equal buffers.
proc cell_function {master} {
  return [regsub {x[0-9]*p?[0-9]+f?_ASAP7_75t_[A-Z]+$} [$master getName] ""]
}
proc equal_cell {master inputs created} {
  if {[llength $inputs] == 0} {
    return NULL
  }
  set function [cell_function $master]
  foreach term [[lindex $inputs 1] getITerms] {
    set inst [$term getInst]
    set candidate [$inst getMaster]
    if {[cell_function $candidate] ne $function || [dict exists $created [$inst getName]] || [protected_cell $inst]} continue
    set outputs {}
    set same 1
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set name [[$pin getMTerm] getName]
      if {[$pin getIoType] eq "OUTPUT"} {
        lappend outputs $pin
      } elseif {![dict exists $inputs $name] || [dict get $inputs $name] ne $net} {
        set same 0
      }
    }
    if {$same && [llength $outputs] == 1 && [dict size $inputs] == [llength [lmap pin [$inst getITerms] {
        if {[$pin getIoType] ne "INPUT" || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} continue
        set pin
      }]]} {
      return [lindex $outputs 0]
    }
  }
  return NULL
}

# the database net of each leaf: a register or macro pin by its cell and pin name, an input port
# behind its port buffer, a constant from a new tie cell
proc leaf_net {block leaf prefix} {
  lassign $leaf - - kind name pin
  switch $kind {
    pin {
      set term [[find_cell $block $name] findITerm $pin]
      if {$term eq "NULL"} {
        utl::error FLW 813 "Cell $name has no pin $pin."
      }
      if {[$term getNet] eq "NULL"} {
        odb::dbITerm_connect $term [odb::dbNet_create $block net_${prefix}[regsub -all {[^A-Za-z0-9]+} $name _]_$pin]
      }
      return [$term getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 814 "Port $name of the cones is missing or on no net."
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $::env(PORT_BUFFER)} {
        return [[driver_term_of [[lindex $loads 0] getInst]] getNet]
      }
      return $net
    }
    constant {
      lassign [expr {$name ? $::env(TIE_HIGH) : $::env(TIE_LOW)}] master_name pin
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}tie_$name]
      if {$inst eq "NULL"} {
        utl::error FLW 820 "Tie cell ${prefix}tie_$name could not be created."
      }
      set term [$inst findITerm $pin]
      odb::dbITerm_connect $term [odb::dbNet_create $block net_${prefix}constant_$name]
      return [$term getNet]
    }
  }
  utl::error FLW 815 "Leaf of unknown kind: $leaf"
}

# the cones rebuilt in the database under new names, each listed register's D pin moved to its new
# cone, and the old cones' cells that are left without loads removed; returns the new cells and the
# removed cells' names
proc apply_cones {block file prefix} {
  set lines [read_cones $file]
  set nets [dict create]
  set cells {}
  set created [dict create]

  foreach line [lsearch -all -inline -index 0 $lines leaf] {
    lassign $line - net_name kind
    set net [leaf_net $block $line $prefix]
    dict set nets $net_name $net
    if {$kind eq "constant"} {
      set tie [[driver_term $net] getInst]
      lappend cells $tie
      dict set created [$tie getName] 1
    }
  }

  # new cells, with a new net for each of the cones' own nets, from the leaves up; a cell whose
  # inputs are all database nets, and which the base already has, is taken from it
  set reused 0
  foreach line [lsearch -all -inline -index 0 $lines cell] {
    lassign $line - name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 816 "Cell $name of the cones has master $master_name, which the database lacks."
    }
    set inputs [dict create]
    set output ""
    foreach {pin net_name} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
        set output $net_name
      } elseif {[dict exists $nets $net_name]} {
        dict set inputs $pin [dict get $nets $net_name]
      } else {
        set inputs {}
        break
      }
    }
    if {$output ne "" && ![dict exists $nets $output] && [dict size $inputs] > 0} {
      set term [equal_cell $master $inputs $created]
      if {$term ne "NULL"} {
        dict set nets $output [$term getNet]
        incr reused
        continue
      }
    }
    set cell_name $prefix[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    if {[$block findInst $cell_name] ne "NULL"} {
      utl::error FLW 817 "The database already holds a cell $cell_name."
    }
    set inst [odb::dbInst_create $block $master $cell_name]
    dict set created $cell_name 1
    foreach {pin net_name} $pins {
      if {![dict exists $nets $net_name]} {
        set net [odb::dbNet_create $block net_$prefix[string trim [regsub -all {[^A-Za-z0-9]+} $net_name _] _]]
        if {$net eq "NULL"} {
          utl::error FLW 818 "Net $net_name of the cones could not be created."
        }
        dict set nets $net_name $net
      }
      odb::dbITerm_connect [$inst findITerm $pin] [dict get $nets $net_name]
    }
    lappend cells $inst
  }
  utl::report "Cones: [llength $cells] cells created, $reused taken from the base"

  # each register's D pin on its new cone; the old D nets start the sweep
  set pending {}
  foreach line [lsearch -all -inline -index 0 $lines register] {
    lassign $line - name net_name
    set term [[find_cell $block $name] findITerm D]
    set old [$term getNet]
    if {$old ne "NULL"} {
      odb::dbITerm_disconnect $term
      lappend pending $old
    }
    odb::dbITerm_connect $term [dict get $nets $net_name]
  }
  place_cones $cells

  # a cell without loads is removed and the nets that fed it followed back; a net left without
  # pins goes with it
  set removed {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [driver_term $net]
    if {[load_count $net] == 0 && $driver ne "NULL" && ![protected_cell [$driver getInst]]} {
      set inst [$driver getInst]
      set outputs [lmap term [$inst getITerms] {
        if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
        $term getNet
      }]
      if {[tcl::mathop::+ {*}[lmap output $outputs {load_count $output}]] == 0} {
        foreach term [$inst getITerms] {
          set input [$term getNet]
          if {[$term getIoType] ne "INPUT" || $input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
          if {$input ni $pending} {
            lappend pending $input
          }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach output $outputs {
          if {$output ne $net && $output ni $pending} {
            lappend pending $output
          }
        }
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  return [list $cells $removed]
}

# each new cell at the centroid of its loads and of the drivers of its inputs, from the registers
# back to the leaves, so that a cell follows the cells it drives; the other loads of a leaf net are
# left out, since they would pull it across the block
proc place_cones {cells} {
  set placed [dict create]
  foreach inst $cells {
    dict set placed [$inst getName] 0
  }
  foreach inst [lreverse $cells] {
    set points {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set output [expr {[$term getIoType] eq "OUTPUT"}]
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst || !$output && [$other getIoType] ne "OUTPUT"} continue
        if {[dict exists $placed [$owner getName]] && ![dict get $placed [$owner getName]]} continue
        lappend points [term_location $other]
      }
      if {!$output} {
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    if {[llength $points] == 0} {
      utl::error FLW 819 "New cell [$inst getName] connects to nothing placed."
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
