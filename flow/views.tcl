source flow/open.tcl
suppress_message STA 1010
read_libraries $::env(CORNER_LIBS)
set design $::env(DESIGN)
set routed [expr {$::env(VIEW_SOURCE) eq "final"}]
read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb

# write_timing_model would count a port's driving cell into every arc, and an output's load into its
# clock-to-output arc as well as at the top (11 ps at dp_ready at SS); a port delay with a reference pin
# cannot be replaced; so the views are written from a copy of the constraints without any of them
set handle [open $::env(SDC)]
set constraints [regsub -all -line {^\s*set_(driving_cell|input_delay|output_delay|load)\s.*$} [read $handle] ""]
close $handle
set sdc $::env(BUILD_DIR)/views.sdc
set handle [open $sdc w]
puts -nonewline $handle $constraints
close $handle

# routed views carry the built tree's latency and the extracted wires, placed ones ideal clocks
if {$routed} {
  read_spef $::env(BUILD_DIR)/final.spef
  set ::clock_tree_built 1
}
read_sdc $sdc
if {!$routed} {
  source $::env(PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}

# the top's taps drive the clock pins at 8 ps (FF) to 12 ps (SS); left ideal, they would make the internal
# clock paths 3 ps short
set clock_ports [get_ports {core_clk ring_clk}]
set_input_transition 10 $clock_ports

# write_timing_model sets the derates aside by itself, so its delay arcs are underated, as the top, which
# derates them, expects
set lib $::env(BUILD_DIR)/${design}_$::env(CORNER).lib
write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $lib

# the top places mirrored copies, which the abstract must allow
if {$::env(CORNER) eq "SS"} {
  set lef $::env(BUILD_DIR)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [regsub {\n(  SIZE [^\n]*\n)} [read $handle] "\n\\1  SYMMETRY X Y ;\n"]
  close $handle
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}

# placed views, which CI writes, keep the scalar arcs, since the measurement below makes about 2,000 path
# searches a corner
if {!$routed} {
  exit
}

# the top derates no setup or hold check of the view, and an input's transition changes the arc by up to
# 20 ps, so every check arc is measured again here with the derates of the constraints, as a table over
# the transition at the input
set transitions {5 20 50 100 200 400}
set handle [open $lib]
set lines [split [read $handle] "\n"]
close $handle

# check arcs as written: pin, clock, check and input edge
set arcs {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    set check [expr {$type in {setup_rising hold_rising} ? $type : ""}]
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    if {$check eq ""} {
      error "check arc of type $type at $pin is not measured again"
    }
    dict set arcs $clock $pin $check $edge {}
  }
}

# the ring reset is asserted asynchronously, so its recovery and removal checks are for its rise only
set release_only {ring_rst_n}

# each input launched at time 0 from the arc's clock; the margins are measured as write_timing_model
# measures them, setup from data less clock latency and hold from clock latency less data, except
# where a maximum delay that ignores clock latency binds the path
dict for {clock pins} $arcs {
  set ports [get_ports [dict keys $pins]]
  set_input_delay 0 -clock [get_clocks $clock] $ports
  foreach transition $transitions {
    set_input_transition $transition $ports
    dict for {pin checks} $pins {
      foreach edge {rise fall} {
        if {$pin in $release_only && $edge eq "fall"} {
          if {[lsearch -exact [concat {*}[dict values $checks]] fall] >= 0} {
            error "check arc on the fall at $pin, which only its rise may have"
          }
          continue
        }
        set worst {}
        foreach end [find_timing_paths -${edge}_from [get_ports $pin] -path_delay min_max -group_path_count 100 \
          -endpoint_path_count 1] {
          if {[get_name [$end target_clk]] ne $clock} {
            continue
          }
          set data [$end data_arrival_time]
          # a path under a maximum delay (the top's reset inputs, bound by one period with the clock
          # latency ignored) keeps the register's clock arrival, which the bound leaves out: taken off,
          # it made the top's reset arcs 312 to 329 ps optimistic against that bound
          set latency [expr {[$end is_path_delay] ? 0.0 : [$end target_clk_delay]}]
          if {[$end min_max] eq "max"} {
            set margin [expr {$data - $latency + [$end margin]}]
            set check setup_rising
          } else {
            set margin [expr {$latency - $data + [$end margin]}]
            set check hold_rising
          }
          if {![dict exists $worst $check] || $margin > [dict get $worst $check]} {
            dict set worst $check $margin
          }
        }
        foreach check [dict keys $checks] {
          if {![dict exists $worst $check] || ![dict exists $checks $check $edge]} {
            error "no $check path from a $edge at $pin to $clock at $transition ps"
          }
          lappend measured($pin,$clock,$check,$edge) [format %.5f [sta::time_sta_ui [dict get $worst $check]]]
        }
      }
    }
  }
  unset_input_delay -clock [get_clocks $clock] $ports
}

# write_timing_model gives each clock-to-output arc the latest arrival, which reads up to 13 ps late where
# the top's hold binds, so the fast view's arcs are moved to the earliest arrival, underated as before
if {$::env(CORNER) eq "FF"} {
  unset_timing_derate
  sta::worst_slack_cmd max
  foreach port [get_ports -filter "direction == output" *] {
    foreach vertex [[sta::get_port_pin $port] vertices] {
      foreach edge {rise fall} {
        foreach side {max min} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]

            # a path's tag names its clock as the fourth word
            set key [get_name $port],[lindex [$path tag] 3],$edge
            set time [sta::time_sta_ui [$path arrival]]
            if {![info exists arrival($key,$side)]} {
              set arrival($key,$side) $time
            }
            set arrival($key,$side) [tcl::mathfunc::$side $time $arrival($key,$side)]
          }
          $paths finish
        }
      }
    }
  }
  foreach key [array names arrival *,max] {
    set key [string range $key 0 end-4]
    set shift($key) [expr {$arrival($key,min) - $arrival($key,max)}]
  }
}

# the scalar checks become tables over the input's transition, and the fast view's output arcs are moved
set text {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> check]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    set line "${indent}${edge}_constraint(input_transition) \{"
  } elseif {[regexp {^(\s*)values\("[^"]*"\);$} $line -> indent] && [info exists measured($pin,$clock,$check,$edge)]} {
    set line "${indent}values(\"[join $measured($pin,$clock,$check,$edge) {, }]\");"
    unset measured($pin,$clock,$check,$edge)
  } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values] && $check eq "rising_edge" && \
    [info exists shift($pin,$clock,$edge)]} {
    set values [lmap value [split $values ,] {format %.5f [expr {$value + $shift($pin,$clock,$edge)}]}]
    set line "${indent}values(\"[join $values {, }]\");"
    unset shift($pin,$clock,$edge)
  }
  lappend text $line
  if {[regexp {^\s*nom_voltage\s} $line]} {
    lappend text "" "  lu_table_template(input_transition) \{" "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"[join $transitions {, }]\");" "  \}"
  }
}
if {[array size measured] || [array size shift]} {
  error "measured arcs not in the view: [lrange [concat [array names measured] [array names shift]] 0 4]"
}
set handle [open $lib w]
puts -nonewline $handle [join $text "\n"]
close $handle
