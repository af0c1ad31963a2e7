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

# Derates of the inputs' checks
# write_timing_model leaves the SDC's 5% derates out, and the top derates only the model's delay
# arcs, not its setup and hold. Each input's worst setup and hold slack is taken with the derates
# and without, and view_edges.py adds the difference to the input's checks, so that the top sees
# the tile's data path late and its clock early as flat timing does (about 30 ps of setup and 25
# of hold at SS on the signed-off tile).
proc worst_slack {port delay} {
  set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  if {![llength $ends]} { return "" }
  return [[lindex $ends 0] slack]
}
foreach port $data_inputs {
  set derated([get_full_name $port]) [list [worst_slack $port max] [worst_slack $port min]]
}
unset_timing_derate
set derate_file $::env(TILE_OUTPUT).derates
set stream [open $derate_file w]
foreach port $data_inputs {
  set name [get_full_name $port]
  lassign $derated($name) derated_setup derated_hold
  set setup [worst_slack $port max]
  set hold [worst_slack $port min]
  if {$setup eq "" || $derated_setup eq "" || $hold eq "" || $derated_hold eq ""} continue
  puts $stream [format "%s %.3f %.3f" $name [expr {($setup - $derated_setup) * 1e12}] [expr {($hold - $derated_hold) * 1e12}]]
}
close $stream

if {[catch { exec $::env(PYTHON_EXE) $root/flow/tile/view_edges.py $::env(TILE_OUTPUT) --derates=$derate_file {*}$edge_models } message]} {
  file delete $::env(TILE_OUTPUT)
  error "view_edges: $message"
}
puts $message
foreach model $edge_models { file delete [lindex [split $model =] 1] }
file delete $derate_file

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
