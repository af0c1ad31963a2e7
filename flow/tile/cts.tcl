# wsf_tile clock tree, then setup and hold repair at both corners on the tree's own latency

source $::env(TILE_ROOT)/flow/tile/corners.tcl
source $root/flow/tile/reports.tcl
read_db $::env(TILE_INPUT)
read_sdc $root/flow/constraints/wsf_tile.flow.sdc
source $platform/setRC.tcl

# The platform estimates clock wires at M-average resistance. The tree is routed on M4 to M6, so it is
# estimated on M5, which is closer to what extraction gives.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(TILE_MAX_LAYER) -clock M4-$::env(TILE_MAX_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL* FILLER* DECAP*}
set block [ord::get_db_block]

# Tree
set tree_buffer BUFx12_ASAP7_75t_L
repair_clock_inverters
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
report_clock_skew -digits 1
tile_report_clock tree
tile_report_timing tree

# Port budgets against the built tree
set ::clock_tree_built 1
source $root/flow/constraints/wsf_tile.flow.sdc
set_propagated_clock [all_clocks]

# Repair at both corners
# Routed slew at SS came out up to 20% over the placement estimate, so slew is repaired to 80% of the
# limit. FF hold lost about 10 ps from placement to extraction, and the fabric's flat timing takes
# 4 to 6 ps more, so hold is repaired with 18 ps in hand.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 18 -max_buffer_percent 30
detailed_placement -max_displacement {1000 200}
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
tile_report_clock cts
tile_report_timing cts
tile_report_cells cts
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 1

write_db $::env(TILE_OUTPUT)
