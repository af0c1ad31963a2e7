# wsf_tile hand-off views from the routed tile: Liberty at the one corner in TILE_CORNERS, and the abstract
#
# The views are written at ideal input edges. Written with a 60 ps edge and that edge as each data input's
# max_transition, they read 10 to 20 ps more setup into the tile, and the fabric's repair to that edge put
# 2,500 more buffers beside the tiles, whose detailed route then kept 27 markers (runs/wsf_fabric record 10).

source $::env(TILE_ROOT)/flow/tile/corners.tcl
read_db $::env(TILE_INPUT)
set ::clock_tree_built 1
set ::tile_ideal_inputs 1
read_sdc $root/flow/constraints/wsf_tile.flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TILE_SPEF)

set corner [lindex $corners 0]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name wsf_tile_$::env(TILE_VIEW) -cell_name wsf_tile $::env(TILE_OUTPUT)

# Setup at slower input edges
# The model gives each input's setup as one value, at the ideal edge. It is written again with every
# data input at each of these edges, and view_edges.py makes each setup arc a table over the input
# edge, so that the top sees what a slow edge into the tile costs (hold keeps the ideal edge's value,
# the largest). The edges reach past the specification's 320 ps slew limit.
set view_edges {50 100 200 400}
set data_inputs [get_ports -filter "direction == input && name != clk"]
set edge_models {}
foreach edge $view_edges {
  set_input_transition $edge $data_inputs
  set model $::env(TILE_OUTPUT).edge$edge
  write_timing_model -library_name wsf_tile_$::env(TILE_VIEW) -cell_name wsf_tile $model
  lappend edge_models $edge=$model
}
set_input_transition 0 $data_inputs
if {[catch { exec $::env(PYTHON_EXE) $root/flow/tile/view_edges.py $::env(TILE_OUTPUT) {*}$edge_models } message]} {
  file delete $::env(TILE_OUTPUT)
  error "view_edges: $message"
}
puts $message
foreach model $edge_models { file delete [lindex [split $model =] 1] }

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
