# wsf_tile hand-off views from the routed tile: Liberty at the one corner in TILE_CORNERS, and the abstract
#
# write_timing_model gives an input's setup and hold as single values, computed at the input edge that the
# SDC sets. With ideal edges the views read the ring inputs 28 ps better than flat timing did in the fabric,
# where they arrive with 118 ps edges. The data inputs' setup is therefore characterized at an edge of
# view_input_slew, and each data input carries that edge as its max_transition, so the fabric repairs its
# drivers to it and the views hold for what the fabric delivers. Hold stays at the ideal edge, the faster one.

source $::env(TILE_ROOT)/flow/tile/corners.tcl
read_db $::env(TILE_INPUT)
set ::clock_tree_built 1
set ::tile_ideal_inputs 1
read_sdc $root/flow/constraints/wsf_tile.flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TILE_SPEF)
set view_input_slew 60.0
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]
set_input_transition -max $view_input_slew [get_ports $data_inputs]

set corner [lindex $corners 0]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name wsf_tile_$::env(TILE_VIEW) -cell_name wsf_tile $::env(TILE_OUTPUT)

# max_transition on every data input, after its direction line
set stream [open $::env(TILE_OUTPUT)]
set lines [split [read $stream] \n]
close $stream
set out {}
set pin ""
set limited 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*bus\(} $line]} { set pin "" }
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin in $data_inputs} {
    lappend out "${indent}max_transition : [format %.4f $view_input_slew];"
    incr limited
  }
}
if {$limited != [llength $data_inputs]} {
  error "max_transition set on $limited pins of [llength $data_inputs] data inputs"
}
set stream [open $::env(TILE_OUTPUT) w]
puts -nonewline $stream [join $out \n]
close $stream
puts "view: [llength $data_inputs] data inputs characterized at and limited to $view_input_slew ps"
# The abstract, whose obstructions along the edges are then redrawn from the tile's GDS beside the database
# (abstract_border.py)
if {[info exists ::env(TILE_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_ABSTRACT)
  set gds [file rootname $::env(TILE_INPUT)].gds
  if {[catch { exec $::env(PYTHON_EXE) $root/flow/tile/abstract_border.py $::env(TILE_ABSTRACT) $gds 0.1 } message]} {
    file delete $::env(TILE_ABSTRACT) $::env(TILE_OUTPUT)
    error "abstract_border: $message"
  }
  puts $message
}
