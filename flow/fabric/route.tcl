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

# Keep-out strips along the tiles' edges, for this stage only
# The tile's abstract covers M1 to M6 up to its edge with one wide obstruction, which needs 72 nm from
# M4 to M7 shapes. The router used the M3 track 27 nm outside a tile's west edge and landed its M4 via
# 7 nm from the obstruction, and it left such via landings (M4 beside M3 and M5 tracks, M6 beside M7)
# as markers for dozens of iterations. Along each west and east edge the vertical layers M3, M5 and M7,
# and along each north and south edge the horizontal layers M4 and M6, are blocked in a strip of
# 0.1 um, so that no via lands within 0.1 um of a tile. Wires still cross the strips to the tiles'
# pins, which lie on the crossing layers (M4 on the west and east edges, M3 and M5 on the north and
# south edges). The strips are removed before the database is written.
set keepout_strip 0.1
set keepouts {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grow [expr {round($keepout_strip * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach layer_name {M3 M5 M7} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        lappend keepouts [odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] $x0 [expr {$y1 + $grow}]]
        lappend keepouts [odb::dbObstruction_create $block $layer $x1 [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
    foreach layer_name {M4 M6} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        lappend keepouts [odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] $y0]
        lappend keepouts [odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] $y1 [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
}
puts "route: [llength $keepouts] keep-out strips of $keepout_strip um along the tiles' edges"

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
repair_timing -setup -repair_tns 100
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
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
check_net_names
write_db $build/routed.odb
