# wsf_fabric routing: global route, judged before detailed routing, then detailed route

set build $env(FABRIC_BUILD)
set env(FABRIC_CORNERS) "SS FF"
read_db $build/cts.odb
source $env(FABRIC_FLOW)/setup.tcl
set flow_sdc flow/constraints/wsf_fabric.flow.sdc
set ::clock_tree_built 1
read_sdc $flow_sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Signals on M2 to M7 with M1 for pins only, the clock from M4 up; M8 and M9
# carry the grid alone
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
# It stops with an error on any overflow, so detailed routing never starts
# from a congested guide.
global_route -congestion_iterations 50 -verbose
write_db $build/global_routed.odb

# Timing on global-route parasitics, and a repair round
# Slew and capacitance are repaired with margins of 20% and 10% at every stage: without them, 57 pins
# were over their limits after routing, the first wires from far tiles' monitor outputs up to 368 ps.
estimate_parasitics -global_routing
report_corners "global route"
global_route -start_incremental
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 30
repair_timing -hold -hold_margin 20
detailed_placement
global_route -end_incremental -congestion_iterations 50
estimate_parasitics -global_routing
report_corners "global route after repair"
write_db $build/global_routed.odb

# Detailed route
# The router's later iterations rip up the whole die, 20 minutes each here. A run that has not
# converged by the 40th iteration stops there with its markers reported.
detailed_route -output_drc $build/route_drc.rpt -verbose 1 -droute_end_iter 40
check_net_names
write_db $build/routed.odb
