source flow/open.tcl
read_libraries $::env(CORNER_LIBS)
set design $::env(DESIGN)
set routed [expr {$::env(VIEW_SOURCE) eq "final"}]
read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb

# write_timing_model would count a port's driving cell into every arc, so the views are
# written from a copy of the constraints without it
set handle [open $::env(SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $handle] ""]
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

# the top applies its own derates to the partition's arcs
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design \
  $::env(BUILD_DIR)/${design}_$::env(CORNER).lib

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
