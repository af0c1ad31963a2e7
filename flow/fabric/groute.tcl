# wsf_fabric global route and its repair, judged before detailed routing

set build $env(FABRIC_BUILD)
set env(FABRIC_CORNERS) "SS FF"
read_db $build/cts.odb
source $env(FABRIC_FLOW)/setup.tcl
set flow_sdc flow/constraints/wsf_fabric.flow.sdc
set ::clock_tree_built 1
read_sdc $flow_sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The hold repair may use the delay cells HB2xp67 to HB4xp67, which the pattern *xp* bars: one
# cell then does the work of a chain of buffers. With buffers only, the fabric's hold repair put
# 2,300 to 2,500 of them on the paths from the tiles' pins, and where u_tile1's ring_out pins meet
# u_stop2's eject register, near the die's centre, the detailed route converged slowly and ended
# with markers (runs/wsf_fabric records 14 and 15). With the delay cells it routed clean in eight
# iterations.
unset_dont_use {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Signals on M2 to M7 with M1 for pins only; the clock on M4 across and M5 along the channels,
# the layers on which the tree stage estimates it; M8 and M9 carry the grid alone
set_routing_layers -signal M2-M7 -clock M4-M5

# M3 strips inside the tiles' west and east edges, for this stage only
# The tile's abstract blocks M3 to M6 from 0.1 um inside its edges and draws the tile's own shapes
# in the band outside that. On the west and east edges the router ran vertical M3 wires inside the
# band, 45 nm from the edge, and left a via landing 35 nm from M4's inner obstruction, under the
# 72 nm of wide metal, as a marker after 40 iterations (runs/wsf_fabric record 10). Blocking M3 in
# that band keeps such wires outside the tiles. M3 has no wide-metal rule, so the strips ask no
# more space of wires outside them, and the pins on those edges lie on M4, which crosses the band.
# With the strips every tile pin kept an access point (record 11). The global-route database keeps
# them, and the route stage removes them before it writes the routed database.
set strip_width 0.1
set block [ord::get_db_block]
set strip [expr {round($strip_width * [$block getDbUnitsPerMicron])}]
set strip_layer [[ord::get_db_tech] findLayer M3]
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $strip_layer [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
    odb::dbObstruction_create $block $strip_layer [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
    incr strips 2
}
puts "route: $strips M3 strips of $strip_width um inside the tiles' west and east edges"

# Monitor keep-outs
# The abstract leaves its 0.1 um edge band open where the tile has no shape of its own, and the
# monitor in each tile's corner has no layout, so the router ran M4 to M6 wires up to 47 nm into
# the keep-outs. They stay blocked on M1 to M6 from here on, in the routed database too.
set keepout [expr {round(8.0 * [$block getDbUnitsPerMicron])}]
set keepouts 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set x [expr {$orient in {R0 MX} ? [$box xMax] - $keepout : [$box xMin]}]
    set y [expr {$orient in {R0 MY} ? [$box yMax] - $keepout : [$box yMin]}]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x $y [expr {$x + $keepout}] [expr {$y + $keepout}]
    }
    incr keepouts
}
puts "route: monitor keep-outs of $keepouts tiles blocked on M1 to M6"

# Global route
# It stops with an error on any overflow, so detailed routing never starts
# from a congested guide.
global_route -congestion_iterations 50 -verbose

# Timing on global-route parasitics, and a repair round
# Slew and capacitance are repaired with margins of 20% and 10% at every stage: without them, 57 pins
# were over their limits after routing, the first wires from far tiles' monitor outputs up to 368 ps.
source $env(FABRIC_FLOW)/clock_figures.tcl
estimate_parasitics -global_routing
report_corners "global route"
report_clock_figures "global route"
global_route -start_incremental
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 30
repair_timing -hold -hold_margin 20
detailed_placement
global_route -end_incremental -congestion_iterations 50
estimate_parasitics -global_routing
report_corners "global route after repair"
report_clock_figures "global route after repair"
source $env(FABRIC_FLOW)/ring_report.tcl
report_ring_links "global route"
write_db $build/global_routed.odb
