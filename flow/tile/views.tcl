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
