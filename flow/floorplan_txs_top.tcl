source flow/open.tcl
source flow/pin_order.tcl
open_design $::env(BUILD_DIR)/synth.v
set block [ord::get_db_block]

proc instances_of {master} {
  lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]
}

set partitions [instances_of $::env(PARTITION)]
set partition [[ord::get_db] findMaster $::env(PARTITION)]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set srams [instances_of $::env(SRAM)]
set sram [[ord::get_db] findMaster $::env(SRAM)]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  utl::error FLW 120 "Expected four $::env(PARTITION) and two $::env(SRAM), found [llength $partitions] and [llength $srams]."
}

# a square: the partition column with the DP pin registers west of it, the top's strip east of
# it, and bands along the south and north edges
set margin $::env(CORE_MARGIN)
set gap $::env(PARTITION_GAP)
set column_height [expr {4 * $partition_height + 3 * $gap}]
set core_width [expr {$::env(WEST_BAND) + $partition_width + $::env(STRIP_WIDTH)}]
set core_height [expr {$::env(SOUTH_BAND) + $column_height + $::env(NORTH_BAND)}]
set side [expr {ceil((max($core_width, $core_height) + 2 * $margin) / 2.16) * 2.16}]
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $side $side] \
  -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
source $::env(PLATFORM)/openRoad/make_tracks.tcl
utl::report "Die $side x $side um"

# partitions in one column, stream 0 at the south, in mirrored pairs whose clock pins face one channel
set x [expr {$margin + $::env(WEST_BAND)}]
set y [expr {$margin + $::env(SOUTH_BAND)}]
# place_macro moves a block onto its pins' tracks, which can open a gap by a few nanometres: such a
# block goes down by the excess and snaps again
set south_end ""
foreach name $partitions orientation {R0 MX R0 MX} {
  set target $y
  for {set try 0} {$try < 4} {incr try} {
    place_macro -macro_name $name -location [list $x $target] -orientation $orientation
    set box [[$block findInst $name] getBBox]
    set excess [expr {$south_end eq "" ? 0 : [ord::dbu_to_microns [$box yMin]] - $south_end - $gap}]
    if {$excess <= 0.0005} break
    [$block findInst $name] setPlacementStatus UNPLACED
    set target [expr {$target - $excess - 0.001}]
  }
  if {$excess > 0.0005} {
    utl::error FLW 121 "$name stands [format %.3f [expr {$gap + $excess}]] um from the partition below it."
  }
  set south_end [ord::dbu_to_microns [$box yMax]]
  set y [expr {$south_end + $gap}]
}

# bulk SRAMs on the south edge, against the east edge so that stream 0 keeps a channel to the
# strip, with their pins facing a channel between them that takes the bulk pins and registers
set strip_east [expr {$side - $margin}]
set pair_width [expr {2 * $sram_width + $::env(SRAM_CHANNEL)}]
set x [expr {floor(($strip_east - $pair_width) / 0.054) * 0.054}]
foreach name $srams orientation {MY R0} offset [list 0 [expr {$sram_width + $::env(SRAM_CHANNEL)}]] {
  place_macro -macro_name $name -location [list [expr {$x + $offset}] $margin] -orientation $orientation -exact
}

place_pins_in_order $::env(PIN_ORDER)

# rows cut around the macros, and well taps, before any cell is placed: a row that holds a placed
# cell is not cut (ODB-0386), and its rails then ran across two partitions and shorted to them; the
# rows end half a micron farther from a macro's north and south edges than the straps do, since a
# rail just inside the straps' halo got no via to them and was fed from the ends of its channel only
# (40 mV of drop in the middle of a 232 um channel)
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y [expr {$halo + 0.54}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# egress and credit registers in the north-east of the strip, within reach of the east pins and of
# the north pins that the ECO moves them to: a grid ordered like their pins, kept still through
# global placement; the placer's regions diverged beside the north band's partial blockage (GPL-0305)
set registers [get_cells -of_objects [concat \
  [get_fanin -to [get_ports egress_*] -startpoints_only -flat] \
  [get_fanout -from [get_ports credit_return] -endpoints_only -flat]]]
set keyed [lmap register $registers {
  set pins [get_ports -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $register -filter "direction == output"]]]
  if {[llength $pins] == 0} {
    set pins [get_ports credit_return]
  }
  set bterm [$block findBTerm [get_full_name [lindex $pins 0]]]
  list [sta::sta_to_db_inst $register] [[[lindex [$bterm getBPins] 0] getBBox] yMin]
}]
lassign $::env(EGRESS_REGION) region_width region_height
set top [expr {$margin + $::env(SOUTH_BAND) + $column_height}]
set count [llength $keyed]
set columns [expr {int(ceil(sqrt($count * $region_width / $region_height)))}]
set rows [expr {int(ceil(double($count) / $columns))}]
set index 0
foreach item [lsort -integer -index 1 $keyed] {
  set inst [lindex $item 0]
  set x [expr {$strip_east - $region_width + ($index % $columns + 0.25) * $region_width / $columns}]
  set y [expr {$top - $region_height + ($index / $columns + 0.5) * $region_height / $rows}]
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {$margin + round(($y - $margin) / 0.27) * 0.27}]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set width [[$inst getMaster] getWidth]
  if {[dict exists $taps $y]} {
    foreach span [lsort -integer -index 0 [dict get $taps $y]] {
      lassign $span tap_west tap_east
      if {$x < $tap_east && $x + $width > $tap_west} {
        set x $tap_east
      }
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  incr index
}
utl::report "Placed $count egress and credit registers in a grid of $columns by $rows."

# the north band stays sparse for the ECO's port buffers
create_blockage -region [list $margin $top [expr {$side - $margin}] [expr {$side - $margin}]] \
  -max_density $::env(NORTH_DENSITY)

save_design floorplan
