# A register that the patched RTL adds: the new flip-flop takes the clock leaf of a register of the
# same clock beside it, and its place until legalization. A scan flip-flop joins that register's chain
# just ahead of it, so every chain keeps its ends; a synchronizer flip-flop stays plain, as every
# synchronizer does. Its data input is left for the cone that the patch gives it. Returns the new
# instance; its output net is named after it.
proc add_register {block plain_name master neighbour_name} {
  set name [string map {[ \\[ ] \\]} $plain_name]
  set neighbour [$block findInst [string map {[ \\[ ] \\]} $neighbour_name]]
  if {$neighbour eq "NULL"} {
    utl::error FLW 801 "Register $neighbour_name, beside which $name is to be placed, is not in the design."
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 802 "Register $name is already in the design."
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 803 "No cell $master for register $name."
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient [$neighbour getOrient]
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]

  set clock [[$neighbour findITerm CLK] getNet]
  if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} {
    utl::error FLW 804 "Register $neighbour_name has no clock net for $name."
  }
  [$inst findITerm CLK] connect $clock

  set output [odb::dbNet_create $block ${name}_QN]
  [$inst findITerm QN] connect $output

  if {[$inst findITerm SI] ne "NULL"} {
    set scan_in [$neighbour findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      utl::error FLW 805 "Register $neighbour_name is in no scan chain, so $name cannot join one."
    }
    [$inst findITerm SI] connect [$scan_in getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    $scan_in disconnect
    $scan_in connect $output
  }
  utl::report "Register $name ($master) added beside $neighbour_name on clock net [$clock getName]"
  return $inst
}
