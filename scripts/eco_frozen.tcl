source scripts/eco_databases.tcl

# the pins that a net drives: instance pins by cell and pin name, and ports
proc loads_of {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} continue
    lappend loads [$term getName]
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} continue
    lappend loads port:[$term getName]
  }
  return [lsort $loads]
}

# the clock trees from the clock ports: every buffer, inverter and clock gate that a clock reaches,
# with its master, place, orientation and the pins that it drives; registers, SRAMs and partitions
# end the trace
proc clock_tree {block ports} {
  set tree [dict create]
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      report_item 0 clock "port $port is missing or on no net"
      continue
    }
    dict set tree port:$port [loads_of [$bterm getNet]]
    lappend nets [$bterm getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[$term getIoType] ne "INPUT" || ![string match {BUF*} $master] && ![string match {INV*} $master]
          && ![string match {ICG*} $master] && ![string match {HB*} $master]} continue
      if {[dict exists $tree [$inst getName]]} continue
      set driven {}
      foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        lappend driven {*}[loads_of [$output getNet]]
        lappend nets [$output getNet]
      }
      dict set tree [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [lsort $driven]]
    }
  }
  return $tree
}

# every cell but fill, with its master, place, orientation and placement status
proc cells_of {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

set base_block [open_database $::env(BASE_DB)]
set revision_block [open_database $::env(ECO_DB)]
set clock_ports $::env(CLOCK_PORTS)

# clock trees, compared item by item
set base_tree [clock_tree $base_block $clock_ports]
set revision_tree [clock_tree $revision_block $clock_ports]

# a stage that adds registers on existing leaves names them in a file (register, cell, neighbour);
# their clock pins are taken out of the revision's tree before the comparison, and each must be there
if {[info exists ::env(ADDED_REGISTERS)] && $::env(ADDED_REGISTERS) ne ""} {
  set added {}
  set handle [open $::env(ADDED_REGISTERS)]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    lappend added [lindex $line 0]/CLK
  }
  close $handle
  set found {}
  dict for {name state} $revision_tree {
    set kept {}
    foreach pin [lindex $state end] {
      if {[string map {\\ ""} $pin] in $added} {
        lappend found [string map {\\ ""} $pin]
      } else {
        lappend kept $pin
      }
    }
    dict set revision_tree $name [lreplace $state end end $kept]
  }
  set missing [lmap pin $added {expr {$pin in $found ? [continue] : $pin}}]
  report_item [expr {[llength $added] > 0 && [llength $missing] == 0 && [llength $found] == [llength $added]}] \
    new-sinks [format "%d of the %d added registers' clock pins on a leaf of the tree%s" [llength $found] \
    [llength $added] [expr {[llength $missing] ? ", missing: [join $missing {, }]" : ""}]]
}
set changed {}
foreach name [lsort -unique [concat [dict keys $base_tree] [dict keys $revision_tree]]] {
  if {![dict exists $base_tree $name]} {
    lappend changed "$name added"
  } elseif {![dict exists $revision_tree $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $base_tree $name] ne [dict get $revision_tree $name]} {
    lappend changed "$name changed"
  }
}
set sinks 0
dict for {name state} $base_tree {
  incr sinks [llength [lindex $state end]]
}
report_item [expr {[llength $changed] == 0}] clock-tree [format "%d clock-tree cells and ports with %d driven pins\
  in the base, %d differ in the revision%s" [dict size $base_tree] $sinks [llength $changed] \
  [expr {[llength $changed] ? ": [join [lrange $changed 0 9] {, }]" : ""}]]

# the cells that the ECO stage lists as touched; every other cell is as in the base
set listed [dict create]
set handle [open $::env(ECO_CELLS)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line kind name
  if {$kind ni {added resized moved removed}} {
    report_item 0 list "unreadable line in $::env(ECO_CELLS): $line"
    continue
  }
  dict set listed $name $kind
}
close $handle

set base [cells_of $base_block]
set revision [cells_of $revision_block]
set differ {}
set kept 0
dict for {name state} $base {
  if {[dict exists $listed $name]} continue
  incr kept
  if {![dict exists $revision $name]} {
    lappend differ "$name removed"
  } elseif {[dict get $revision $name] ne $state} {
    lappend differ "$name [lrange $state 0 3] now [lrange [dict get $revision $name] 0 3]"
  }
}
dict for {name state} $revision {
  if {![dict exists $base $name] && ![dict exists $listed $name]} {
    lappend differ "$name added"
  }
}
report_item [expr {[llength $differ] == 0}] placement [format "%d cells not listed as touched, %d of them differ\
  from the base%s; %d listed in %s" $kept [llength $differ] \
  [expr {[llength $differ] ? ": [join [lrange $differ 0 9] {, }]" : ""}] [dict size $listed] $::env(ECO_CELLS)]
if {$misses > 0} {
  exit 1
}
