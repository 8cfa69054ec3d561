source scripts/eco_databases.tcl

# every cell but fill, with its master, place and orientation
proc cells_of {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set base [cells_of [open_database $::env(BASE_DB)]]
set revision [cells_of [open_database $::env(ECO_DB)]]
set limit $::env(CELL_LIMIT)

# a removed cell counts as touched too, although the ECO is not expected to remove any
set counts [dict create added 0 resized 0 moved 0 removed 0]
set lines {}
dict for {name state} $revision {
  if {![dict exists $base $name]} {
    set kind added
  } elseif {[lindex [dict get $base $name] 0] ne [lindex $state 0]} {
    set kind resized
  } elseif {[dict get $base $name] ne $state} {
    set kind moved
  } else {
    continue
  }
  dict incr counts $kind
  lappend lines [join [list $kind $name {*}$state] "\t"]
}
dict for {name state} $base {
  if {[dict exists $revision $name]} continue
  dict incr counts removed
  lappend lines [join [list removed $name {*}$state] "\t"]
}

set handle [open $::env(REPORT) w]
puts $handle [join [list kind cell master x y orientation] "\t"]
foreach line [lsort -dictionary $lines] {
  puts $handle $line
}
close $handle

set touched [tcl::mathop::+ {*}[dict values $counts]]
puts [format "INFO  %-14s %d cells in the base, %d in the revision, fill left out" cells \
  [dict size $base] [dict size $revision]]
report_item [expr {$touched <= $limit}] touched [format "%d cells added, resized, moved or removed (limit %d):\
  %d added, %d resized, %d moved, %d removed; list in %s" $touched $limit [dict get $counts added] \
  [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] $::env(REPORT)]
if {$misses > 0} {
  exit 1
}
