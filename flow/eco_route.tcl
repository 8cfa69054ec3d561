# the caller opens the incremental global route (global_route -start_incremental) ahead of its
# edits, so that the global router notes every net they change; eco_route closes it

# every clock net with its pins, and every cell on one with its master, place and orientation
proc clock_tree_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins [lmap term [$net getITerms] {$term getName}]
    lappend pins {*}[lmap term [$net getBTerms] {$term getName}]
    dict set state net:[$net getName] [lsort $pins]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      dict set state cell:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

# the net of a pin that the router names, an instance pin or a port; the router writes names
# without the escapes that odb keeps before brackets
proc pin_net {block name} {
  set split [string last / $name]
  if {$split < 0} {
    set term [$block findBTerm $name]
    return [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  }
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set pin [string range $name [expr {$split + 1}] end]
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name] [string map {\\ ""} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst eq "NULL"} continue
    set term [$inst findITerm $pin]
    if {$term ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

proc eco_route {nets} {
  set block [ord::get_db_block]
  if {[llength $nets] == 0} {
    global_route -end_incremental
    utl::report "ECO route: no net touched"
    return
  }
  set clock_tree [clock_tree_state $block]

  # touched nets cleared, then routed globally
  set cleared 0
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::report "ECO route: [llength $nets] touched nets, $cleared of them routed before"
  global_route -end_incremental

  # ECO_ROUTE = level (the top): every signal wire is cleared and the level is routed again from a
  # new global route with the route stage's layers and adjustment (flow/route.tcl). At the top the
  # detailed router, started from the routed wires and the incremental route's guides, stopped on a
  # pin without access point and then stood at 517 violations beside the resized hold buffers of
  # the partitions' data buses, and so did a reroute of every wire on those guides; a new global
  # route of the same placement routed clean in four passes.
  if {$::env(ECO_ROUTE) eq "level"} {
    set wires 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
    utl::report "ECO route: the level routed again, $wires signal wires cleared"
    set_global_routing_layer_adjustment M2-$::env(ROUTING_TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
    if {$::env(PARTITION) ne ""} {
      set tech [ord::get_db_tech]
      set above [$tech findRoutingLayer [expr {[[$tech findLayer $::env(ROUTING_TOP_LAYER)] getRoutingLevel] + 1}]]
      set_routing_layers -signal M2-[$above getName] -clock $::env(CLOCK_LAYERS)
      set_global_routing_layer_adjustment [$above getName] 1.0
    }
    global_route -congestion_report_file $::env(BUILD_DIR)/eco_global_route_congestion.rpt -verbose
    set_routing_layers -signal M2-$::env(ROUTING_TOP_LAYER) -clock $::env(CLOCK_LAYERS)
  } elseif {$::env(ECO_ROUTE) ne "nets"} {
    utl::error FLW 609 "ECO_ROUTE is '$::env(ECO_ROUTE)', not nets or level."
  }

  # the router can stop on a pin without access point of a net that was not touched; that net is
  # cleared as well and the route run again
  set report $::env(BUILD_DIR)/eco_drc.rpt
  set attempts 4
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set command [list detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
    if {![catch {tee -variable log $command} message]} break
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set pin
    }]
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      utl::error FLW 601 "Detailed route failed: $message."
    }
    if {$attempt == $attempts} {
      utl::error FLW 602 "Detailed route still finds pins without access point after $attempts runs: [join $pins]."
    }
    set more 0
    foreach pin [lsort -unique $pins] {
      set net [pin_net $block $pin]
      if {$net eq "NULL"} {
        utl::error FLW 603 "Pin $pin without access point is on no net."
      }
      if {[$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr more
      utl::report "ECO route: [$net getName] cleared for $pin"
    }
    if {$more == 0} {
      utl::error FLW 604 "Pins without access point on nets already cleared: [join $pins]."
    }
  }

  # router violations, from its report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    utl::error FLW 605 "No violation could be read from the nonempty report $report."
  }
  if {$violations > 0} {
    utl::error FLW 606 "Detailed route left $violations violations ($report)."
  }

  foreach net $nets {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 607 "Touched net [$net getName] has no wire after the route."
    }
  }

  set routed [clock_tree_state $block]
  set changed [lmap key [lsort -unique [concat [dict keys $clock_tree] [dict keys $routed]]] {
    if {[dict exists $clock_tree $key] && [dict exists $routed $key]
        && [dict get $clock_tree $key] eq [dict get $routed $key]} continue
    set key
  }]
  if {[llength $changed] > 0} {
    utl::error FLW 608 "Routing changed the clock tree: [join [lrange $changed 0 9]]."
  }
  utl::report "ECO route: $attempt runs, 0 violations, clock tree unchanged"
  return
}
