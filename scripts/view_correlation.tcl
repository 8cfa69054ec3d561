set partition_build [expr {[info exists ::env(PARTITION_BUILD)] ? $::env(PARTITION_BUILD) : "build/txs_stream"}]
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/txs_top"}]
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set copies {u_stream0 u_stream1 u_stream2 u_stream3}

# port groups of the partition, each with its direction
set groups {
  dp_in      {DP ingress in}  {dp_valid dp_data* dp_ctrl*}
  dp_out     {DP ingress out} {dp_ready}
  slot_in    {slot in}        {slot_grant}
  slot_out   {slot out}       {slot_req slot_urgent}
  packet_out {packet out}     {pkt_valid pkt_first pkt_last pkt_data*}
  ring_in    {ring in}        {ring_in_valid ring_in_data*}
  ring_out   {ring out}       {ring_out_valid ring_out_data*}
  scan_in    {scan in}        {scan_in*}
  scan_out   {scan out}       {scan_out*}
  reset_in   {resets in}      {core_rst_n ring_rst_n}
}

# a view may read a group's slack at most 5 ps above flat
# timing and at most 10 ps below it
set optimism_limit 5.0
set pessimism_limit 10.0

# one session: the worst slack through each group's pins, from the views or from both netlists
if {[info exists ::env(SIDE)]} {
  set side $::env(SIDE)
  set corner $::env(CORNER)
  switch $corner {
    SS { set delay max }
    FF { set delay min }
    default { puts "ERROR corner $corner is neither SS nor FF"; exit 1 }
  }

  if {$side eq "flat"} {
    # port delays counted from the register that the views' session chose: the mean clock arrival
    # of the top's sign-off runs over the top's registers alone, since the partitions are cells of
    # their views there, and flat timing's over the partitions' registers too moved the scan inputs'
    # reference by 6.1 ps; the table compares the arcs, so both sides count from one register
    if {[info exists ::env(REFERENCE_PINS)]} {
      proc ::install_reference {args} {
        if {[info commands ::at_mean_arrival] eq "" || [info commands ::at_mean_arrival_measured] ne ""} {
          return
        }
        rename ::at_mean_arrival ::at_mean_arrival_measured
        proc ::at_mean_arrival {clock} {
          if {![dict exists $::env(REFERENCE_PINS) $clock]} {
            error "the views' session chose no reference register for $clock"
          }
          set name [dict get $::env(REFERENCE_PINS) $clock]
          set pin [get_pins -quiet $name]
          if {[llength $pin] != 1} {
            error "the views' reference pin $name of $clock is not in the flat design"
          }
          set ::clock_arrival::chosen($clock,$name) $pin
          return [list -clock $clock -reference_pin $pin]
        }
      }
      trace add execution source leave ::install_reference
    }
    source scripts/flat_design.tcl
  } elseif {$side eq "views"} {
    set view $partition_build/txs_stream_$corner.lib
    foreach file [concat $::env(CORNER_LIBS) $view $top_build/final.v $top_build/final.spef $::env(MODE_SDC)] {
      if {![file readable $file]} {
        puts "ERROR $file is missing"
        exit 1
      }
    }

    # the top's netlist with the partition's view, as the top's sign-off reads it
    suppress_msg 1212
    foreach lib [concat $::env(CORNER_LIBS) $view] {
      read_liberty $lib
    }
    read_verilog $top_build/final.v
    link_design txs_top
    foreach copy $copies {
      set cell [get_cells -quiet $copy]
      if {[llength $cell] != 1 || [get_property [get_property $cell liberty_cell] name] ne "txs_stream"} {
        puts "ERROR $copy is not linked to the partition's view"
        exit 1
      }
    }
    read_spef $top_build/final.spef

    source scripts/escaped_names.tcl

    set ::clock_tree_built 1
    sta::redirect_string_begin
    set code [catch {read_sdc $::env(MODE_SDC)} result]
    set text [sta::redirect_string_end]
    if {$code || [regexp -line {^(Warning|Error).*$} $text line]} {
      puts "ERROR [file tail $::env(MODE_SDC)]: [expr {$code ? $result : $line}]"
      exit 1
    }
    set_propagated_clock [all_clocks]

    # the register that each clock's port delays count from, for the flat session
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      puts "REFERENCE [lindex [split $key ,] 0] [lindex [split $key ,] 1]"
    }

    # clock gates follow their enables in shift too, as in flat timing
    suppress_msg 1521
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} {
      set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    }
  } else {
    puts "ERROR side $side is neither views nor flat"
    exit 1
  }

  if {$side eq "flat"} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      puts "REFERENCE [lindex [split $key ,] 0] [lindex [split $key ,] 1]"
    }
  }
  foreach {key name patterns} $groups {
    set pins {}
    foreach copy $copies {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $copy/$pattern]
      }
    }
    set worst none
    if {[llength $pins]} {
      foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
          set where "[get_full_name [[$end path] pin]]"
        }
      }
    }
    if {$worst eq "none"} {
      puts "SLACK $key none [llength $pins] pins"
    } else {
      puts [format "SLACK %s %.1f %d pins, worst at %s" $key $worst [llength $pins] $where]
    }
  }
  exit 0
}

# every session in turn, each in an sta of its own
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/own_checks/view_correlation"}]
file mkdir $out
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : {func shift}}]
set failures 0
foreach mode $modes {
  foreach corner {SS FF} {
    set references {}
    foreach side {views flat} {
      set log $out/${side}_${mode}_$corner.log
      if {$side eq "flat"} {
        if {![dict size $references]} {
          puts "FAIL  flat $mode $corner: no reference registers from the views' session"
          incr failures [llength [lmap {key name patterns} $groups {set key}]]
          continue
        }
        set ::env(REFERENCE_PINS) $references
      } else {
        unset -nocomplain ::env(REFERENCE_PINS)
      }
      set ::env(SIDE) $side
      set ::env(CORNER) $corner
      set ::env(CORNER_LIBS) $::env(${corner}_LIBS)
      set ::env(MODE_SDC) $constraints/txs_top.$mode.sdc
      set ::env(SCOPE) hierarchy
      set ::env(PARTITION_BUILD) $partition_build
      set ::env(TOP_BUILD) $top_build
      set sta [info nameofexecutable]
      set code [catch {exec $sta -no_init -no_splash -exit -threads [sta::thread_count] [info script] >& $log}]
      set handle [open $log]
      set text [read $handle]
      close $handle

      set chosen {}
      foreach {-> clock pin} [regexp -all -inline -line {^REFERENCE (\S+) (\S+)$} $text] {
        dict set chosen $clock $pin
      }
      if {$side eq "views"} {
        set references $chosen
      } elseif {$chosen ne $references} {
        puts "FAIL  flat $mode $corner: counted from '$chosen', not from the views' '$references'"
        incr failures
      }

      foreach {key name patterns} $groups {
        if {![regexp -line "^SLACK $key (\\S+)( .*)?$" $text -> value detail]} {
          puts "FAIL  $side $mode $corner: no line for $name (log $log)"
          incr failures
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

# views against flat timing, setup at SS and hold at FF
set table {}
foreach {key name patterns} $groups {
  foreach mode $modes {
    foreach corner {SS FF} {
      if {![info exists slack(views,$mode,$corner,$key)] || ![info exists slack(flat,$mode,$corner,$key)]} {
        continue
      }
      set views $slack(views,$mode,$corner,$key)
      set flat $slack(flat,$mode,$corner,$key)
      set difference [expr {$views - $flat}]
      set check [expr {$corner eq "SS" ? "setup" : "hold"}]
      set passed [expr {$difference <= $optimism_limit && $difference >= -$pessimism_limit}]
      if {!$passed} {
        incr failures
      }
      lappend table [format "%-5s %-15s %-6s %-6s %9.1f %9.1f %7.1f" [expr {$passed ? "PASS" : "FAIL"}] $name $mode \
        $check $views $flat $difference]
    }
  }
}
set header [format "%-5s %-15s %-6s %-6s %9s %9s %7s" "" group mode check views flat diff]
puts $header
puts [join $table "\n"]
set handle [open $out/table.txt w]
puts $handle $header
puts $handle [join $table "\n"]
close $handle

if {$failures} {
  puts "FAIL  view correlation: $failures misses (views at most $optimism_limit ps above flat,\
    $pessimism_limit ps below)"
  exit 1
}
puts "PASS  view correlation: every group within $optimism_limit ps above and $pessimism_limit ps below flat timing"
