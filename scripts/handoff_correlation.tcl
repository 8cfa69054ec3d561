set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "txs_top"}]
set partition_build [expr {[info exists ::env(PARTITION_BUILD)] ? $::env(PARTITION_BUILD) : "build/txs_stream"}]
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/txs_top"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/handoff/$revision"}]

# port groups of the top, each with its direction and the checks that its constraints time; the
# resets keep only a bound of one period and no hold check
set groups {
  dp_in      {DP ingress in}  input  {dp*_valid dp*_data* dp*_ctrl*}                       {setup hold}
  dp_out     {DP ready out}   output {dp*_ready}                                           {setup hold}
  bulk_in    {bulk in}        input  {bulk_valid bulk_queue* bulk_first bulk_last bulk_data*} {setup hold}
  bulk_out   {bulk ready out} output {bulk_ready*}                                         {setup hold}
  egress_out {egress out}     output {egress_valid egress_first egress_last egress_data*}  {setup hold}
  credit_in  {credit in}      input  {credit_return}                                       {setup hold}
  ring_in    {ring in}        input  {ring_in_valid ring_in_data*}                         {setup hold}
  ring_out   {ring out}       output {ring_out_valid ring_out_data*}                       {setup hold}
  scan_in    {scan in}        input  {scan_in*}                                            {setup hold}
  scan_out   {scan out}       output {scan_out*}                                           {setup hold}
  reset_in   {resets in}      input  {core_rst_n ring_rst_n}                               {setup}
}

# a view may read a group's slack at most 5 ps above flat
# timing and at most 10 ps below it
set optimism_limit 5.0
set pessimism_limit 10.0

# one session: the worst slack of each group, from the top's view in a harness or from both netlists
if {[info exists ::env(SIDE)]} {
  set side $::env(SIDE)
  set corner $::env(CORNER)
  switch $corner {
    SS { set delay max }
    FF { set delay min }
    default { puts "ERROR corner $corner is neither SS nor FF"; exit 1 }
  }

  # the delivered constraints must stand alone, without the sign-off command's helper
  if {[file readable $::env(MODE_SDC)]} {
    set handle [open $::env(MODE_SDC)]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\s*source\s.*$|^.*(at_mean_arrival|mean_clock_arrival).*$} $text line]} {
      puts "ERROR [file tail $::env(MODE_SDC)] does not stand alone: [string trim $line]"
      exit 1
    }
  }

  if {$side eq "flat"} {
    source scripts/flat_design.tcl
  } elseif {$side eq "views"} {
    set view $views/${revision}_$corner.lib
    set netlist $top_build/final.v
    foreach file [concat $::env(CORNER_LIBS) $view $netlist $::env(MODE_SDC)] {
      if {![file readable $file]} {
        puts "ERROR $file is missing"
        exit 1
      }
    }

    # a harness with the top's ports, which holds the top as one cell of its view
    set declarations {}
    set connections {}
    set inside 0
    set handle [open $netlist]
    while {[gets $handle line] >= 0} {
      if {[string match "module txs_top *" $line]} {
        set inside 1
      } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
      } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
        break
      }
    }
    close $handle
    if {![llength $connections]} {
      puts "ERROR no port declarations in module txs_top of $netlist"
      exit 1
    }
    set names [lmap connection $connections {regsub {^\s*\.(\S+)\(.*$} $connection {\1}}]
    set harness [file join [file dirname $::env(LOG)] harness_[pid].v]
    set handle [open $harness w]
    puts $handle "module chip ([join $names {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle "  txs_top u_top (\n[join $connections ",\n"]\n  );\nendmodule"
    close $handle

    suppress_msg 1212
    foreach lib [concat $::env(CORNER_LIBS) $view] {
      read_liberty $lib
    }
    read_verilog $harness
    link_design chip
    file delete $harness
    set cell [get_cells -quiet u_top]
    if {[llength $cell] != 1 || [get_property [get_property $cell liberty_cell] name] ne "txs_top"} {
      puts "ERROR u_top is not linked to the view of txs_top"
      exit 1
    }

    # the delivered constraints of the mode and corner, read as delivered; only the commands that
    # name cells inside the block find nothing at the harness, and OpenSTA drops them
    sta::redirect_string_begin
    set code [catch {read_sdc $::env(MODE_SDC)} result]
    set text [sta::redirect_string_end]
    if {$code} {
      puts "ERROR [file tail $::env(MODE_SDC)] at the harness: $result"
      exit 1
    }
    set inner 0
    foreach line [split $text "\n"] {
      if {[regexp {^Warning \d+: .*(instance '.*' not found|no valid objects specified for -(from|to))\.$} $line]} {
        incr inner
      } elseif {[regexp {^(Warning|Error)} $line]} {
        puts "ERROR [file tail $::env(MODE_SDC)] at the harness: $line"
        exit 1
      }
    }
    puts "INFO  [file tail $::env(MODE_SDC)]: $inner warnings at the harness, all of them on commands that name cells\
      inside the block"
    set_propagated_clock [all_clocks]
  } else {
    puts "ERROR side $side is neither views nor flat"
    exit 1
  }

  foreach {key name direction patterns checks} $groups {
    set ports [get_ports -quiet $patterns]
    set worst none
    if {[llength $ports]} {
      set ends [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach end [find_timing_paths $ends $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
          set where [get_full_name [[$end path] pin]]
        }
      }
    }
    if {$worst eq "none"} {
      puts "SLACK $key none [llength $ports] ports"
    } else {
      puts [format "SLACK %s %.3f %d ports, worst at %s" $key $worst [llength $ports] $where]
      if {[info exists ::env(PATHS)]} {
        report_checks $ends $ports -path_delay $delay -format full_clock_expanded -digits 1 >> $::env(PATHS)
      }
    }
  }
  exit 0
}

# flat timing and the view in each mode and corner, both with the constraints as delivered
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/own_checks/handoff_correlation/$revision"}]
file mkdir $out
set default_modes [expr {$revision eq "txs_top_eco" ? {func_eco shift_eco} : {func shift}}]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : $default_modes}]
set failures 0
foreach mode $modes {
  foreach corner {SS FF} {
    foreach side {flat views} {
      set log $out/${side}_${mode}_$corner.log
      set ::env(SIDE) $side
      set ::env(CORNER) $corner
      set ::env(CORNER_LIBS) $::env(${corner}_LIBS)
      set ::env(MODE_SDC) $views/txs_top_$corner.$mode.sdc
      set ::env(SCOPE) hierarchy
      set ::env(PARTITION_BUILD) $partition_build
      set ::env(TOP_BUILD) $top_build
      set ::env(LOG) $log
      set ::env(PATHS) $out/${side}_${mode}_$corner.paths
      file delete $::env(PATHS)
      set sta [info nameofexecutable]
      set code [catch {exec $sta -no_init -no_splash -exit -threads [sta::thread_count] [info script] >& $log}]
      set handle [open $log]
      set text [read $handle]
      close $handle

      foreach {key name direction patterns checks} $groups {
        if {![regexp -line "^SLACK $key (\\S+)( .*)?$" $text -> value detail]} {
          puts "FAIL  $side $mode $corner: no line for $name (log $log)"
          incr failures
          continue
        }
        set check [expr {$corner eq "SS" ? "setup" : "hold"}]
        if {$check ni $checks && $value eq "none"} {
          continue
        }
        if {![string is double -strict $value]} {
          puts "FAIL  $side $mode $corner: $name reads '$value'$detail"
          incr failures
          continue
        }
        set slack($side,$mode,$corner,$key) $value
      }
      if {$code} {
        set reason ""
        regexp -line {^(ERROR|FAIL) .*$} $text reason
        puts "FAIL  $side $mode $corner: the session failed (log $log)[expr {$reason ne "" ? ": $reason" : ""}]"
        incr failures
      }
    }
  }
}

# the view against flat timing, setup at SS and hold at FF
set table {}
foreach {key name direction patterns checks} $groups {
  foreach mode $modes {
    foreach corner {SS FF} {
      set check [expr {$corner eq "SS" ? "setup" : "hold"}]
      if {![info exists slack(views,$mode,$corner,$key)] || ![info exists slack(flat,$mode,$corner,$key)]} {
        if {$check ni $checks} {
          lappend table [format "%-5s %-15s %-9s %-6s %9s %9s %7s" "" $name $mode $check - - "not timed"]
        }
        continue
      }
      set view $slack(views,$mode,$corner,$key)
      set flat $slack(flat,$mode,$corner,$key)
      set difference [expr {$view - $flat}]
      set passed [expr {$difference <= $optimism_limit && $difference >= -$pessimism_limit}]
      if {!$passed} {
        incr failures
      }
      lappend table [format "%-5s %-15s %-9s %-6s %9.1f %9.1f %7.1f" [expr {$passed ? "PASS" : "FAIL"}] $name $mode \
        $check $view $flat $difference]
    }
  }
}
set header [format "%-5s %-15s %-9s %-6s %9s %9s %7s" "" group mode check view flat diff]
puts $header
puts [join $table "\n"]
set handle [open $out/table.txt w]
puts $handle $header
puts $handle [join $table "\n"]
close $handle

if {$failures} {
  puts "FAIL  $revision view correlation: $failures misses (view at most $optimism_limit ps above flat,\
    $pessimism_limit ps below)"
  exit 1
}
puts "PASS  $revision view correlation: every group within $optimism_limit ps above and $pessimism_limit ps below flat\
  timing"
