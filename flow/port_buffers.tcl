# each output port's buffer beside its pin: placement left some 100 um or more from their pins, and
# a block's timing model lumps the wire that a port's driver sees into a load, where flat timing reads
# its resistance too (the top's model read bulk_ready and egress up to 10.1 ps early at SS, the
# partition's views dp_ready 13.2 ps). The wires of the inputs stay inside the models' arcs and read
# the same in both, so input buffers stay put.
proc move_output_port_buffers {block} {
  set core [$block getCoreArea]
  set port_buffers 0
  set port_skipped {}
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set terms [[$bterm getNet] getITerms]
    set buffer [expr {[llength $terms] == 1 ? [[lindex $terms 0] getInst] : "NULL"}]
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $::env(PORT_BUFFER) || ![regexp {^(output\d+|scan_out_\d+_buffer)$} [$buffer getName]]} {
      lappend port_skipped [$bterm getName]
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
    set distances [dict create west [expr {[$pin xMin] - [$die xMin]}] east [expr {[$die xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$die yMin]}] north [expr {[$die yMax] - [$pin yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    switch $side {
      west  { set x [$core xMin] }
      east  { set x [expr {[$core xMax] - $width}] }
      south { set y [$core yMin] }
      north { set y [expr {[$core yMax] - $height}] }
    }
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - $width, $x))}] \
      [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
    incr port_buffers
  }
  if {[llength $port_skipped]} {
    utl::error FLW 720 "Output ports without a single $::env(PORT_BUFFER) as their port buffer: [lrange $port_skipped 0 9]"
  }
  utl::report "Output port buffers moved beside their pins: $port_buffers"
}
