# wsf_fabric detailed route from the global-route database

set build $env(FABRIC_BUILD)
read_db $build/global_routed.odb
source $env(FABRIC_FLOW)/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M5
set block [ord::get_db_block]

# Detailed route
# The router's later iterations rip up the whole die, 20 minutes each here. A run that has not
# converged by the 40th iteration stops there with its markers reported.
# A marker report after every iteration (route_drc.rpt-N.rpt) shows where a slow route is stuck.
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter 40

# M3 strips of the global-route stage, 0.1 um inside each tile's west and east edges
set strip [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend edges [$box xMin] [expr {[$box xMax] - $strip}]
}
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M3" || [$box getDX] != $strip || [$box xMin] ni $edges} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
}
puts "route: $removed M3 strips removed"
check_net_names
write_db $build/routed.odb
