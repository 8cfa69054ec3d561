source flow/open.tcl
read_libraries $::env(LIBS_SLOW)
read_db $::env(BUILD_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set failures {}

# every constraint names something
set sdc $::env(MODE_SDC)
tee -variable sdc_log -quiet [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "constraints: $line"
  }
}
source $::env(PLATFORM)/setRC.tcl

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which leaves
# its registers unclocked in shift; sign-off times them, so here the gates follow their enables
suppress_message STA 1521
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# every endpoint timed; as in sign-off, a path delay bound alone times an asynchronous input
foreach check {-no_clock -multiple_clock -loops -generated_clocks -no_output_delay -no_input_delay
  -unconstrained_endpoints} {
  tee -variable found -quiet [list check_setup -verbose $check]
  foreach line [split $found "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    if {$check in {-no_input_delay -unconstrained_endpoints}} {
      set pattern [string map {[ \\[ ] \\]} $name]
      set objects [concat [get_ports -quiet $pattern] [get_pins -quiet $pattern]]
      set direction [expr {$check eq "-no_input_delay" ? "-from" : "-to"}]
      if {[llength $objects] > 0 && [llength [find_timing_paths $direction $objects -path_delay max]] > 0} continue
    }
    lappend failures "check_setup $check: $name"
  }
}

# macros inside the core, apart, fixed and in an orientation that their symmetry allows
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set name [$macro getName]
  set master [$macro getMaster]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name: placement status [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  set allowed [list R0]
  if {[$master getSymmetryX]} {
    lappend allowed MX
  }
  if {[$master getSymmetryY]} {
    lappend allowed MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend allowed R180
  }
  if {[$macro getOrient] ni $allowed} {
    lappend failures "macro $name: orientation [$macro getOrient] against symmetry $allowed"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
}

# every supply pin on its net, and each supply net one connected grid
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  lappend failures "[llength $floating] supply pins not connected: [lrange $floating 0 9]"
}

# cells are not on their rows before detailed placement, so the grid is checked alone here, and a
# macro counts as joined where a via of its net lands on its pin layer within its outline
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
    lappend failures "grid: $net is not one connected grid"
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set vias 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[$via getBottomLayer] ne $pin_layer} continue
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend failures "macro [$macro getName]: [[$iterm getMTerm] getName] has no via from the grid"
    }
  }
}

# scan chains traced from each output back to its input: lengths within 10% for each clock,
# every scan flip-flop on one chain, no synchronizer stage on any
set handle [open $::env(BUILD_DIR)/synchronizers.txt]
set synchronizers [lmap name [split [string trim [read $handle]] "\n"] {
  string map {[ \\[ ] \\]} $name.
}]
close $handle
set chained 0
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock bits
  set appended [string match *,* $bits]
  if {$appended} {
    set chain_bits [split $bits ,]
  } else {
    lassign [split $bits -] first last
    if {$last eq ""} {
      set last $first
    }
    set chain_bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend chain_bits $bit
    }
  }
  set lengths {}
  foreach bit $chain_bits {
    set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set length 0
    while {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$bit\]"] < 0} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || $length > 100000} {
        lappend failures "scan chain $bit: broken after $length flip-flops"
        break
      }
      set inst [$driver getInst]

      # a segment appended to a partition's chain starts at the partition's scan output
      if {$appended && [[$inst getMaster] isBlock]} break
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr length
        foreach prefix $synchronizers {
          if {[string first $prefix [$inst getName]] == 0} {
            lappend failures "scan chain $bit: synchronizer stage [$inst getName]"
          }
        }
        set net [[$inst findITerm SI] getNet]
      } elseif {[$inst findITerm A] ne "NULL"} {
        set net [[$inst findITerm A] getNet]
      } else {
        lappend failures "scan chain $bit: passes [$inst getName]"
        break
      }
    }
    lappend lengths $length
    incr chained $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  utl::report "Scan chains on $clock: $lengths"
  if {$shortest == 0 || $longest > 1.1 * $shortest} {
    lappend failures "scan chains on $clock: lengths $lengths"
  }
}
set scan_registers [llength [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]]
if {$chained != $scan_registers} {
  lappend failures "scan chains hold $chained of $scan_registers scan flip-flops"
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 50} {
    puts "FAIL and [expr {[llength $failures] - 50}] more"
  }
  utl::error FLW 300 "[llength $failures] checks failed on $::env(CHECK_STAGE).odb with [file tail $sdc]."
}
utl::report "Checks passed on $::env(CHECK_STAGE).odb with [file tail $sdc]."
