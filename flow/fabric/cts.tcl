# wsf_fabric clock tree: the top's flops on channel taps, balanced to the tiles' registers, then repair

set build $env(FABRIC_BUILD)
set env(FABRIC_CORNERS) "SS FF"
read_db $build/placed.odb
source $env(FABRIC_FLOW)/setup.tcl
set flow_sdc flow/constraints/wsf_fabric.flow.sdc
read_sdc $flow_sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The hold repair may use the delay cells HB2xp67 to HB4xp67, which the pattern *xp* bars: one
# cell then does the work of a chain of buffers. With buffers only, the fabric's hold repair put
# 2,300 to 2,500 of them on the paths from the tiles' pins, and where u_tile1's ring_out pins meet
# u_stop2's eject register, near the die's centre, the detailed route converged slowly and ended
# with markers (runs/wsf_fabric records 14 and 15). With the delay cells it routed clean in eight
# iterations.
unset_dont_use {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

source $env(FABRIC_FLOW)/clock_figures.tcl

# Trees of the top's own flops, a cluster of each channel on a tap of its own
source $env(FABRIC_FLOW)/clock_channels.tcl

set clock_buffers {}
foreach inst [$block getInsts] {
    if {[string match clk_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend clock_buffers $inst
    }
}
detailed_placement
foreach inst $clock_buffers { $inst setPlacementStatus FIRM }

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# Repair, setup at SS and hold at both corners
# The tile's views are written at ideal input edges, so where the top drives a tile pin with a slow
# edge they read the setup into the tile too good: flat timing missed by 5.9 ps where the views
# read +17.4 ps, on core_pop_ready ports whose BUFx2 port buffers drove 10.6 fF tile pins with an
# 89 ps edge (runs/wsf_fabric record 11). Setup is repaired to a margin of 30 ps.
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 30
# The hold margin covers the input budgets' reference register, which this
# session picks at SS. Read with the fast corner alone, as sign-off does,
# hold into the tiles came out 13 ps worse.
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose

# Tree figures at both corners
estimate_parasitics -placement
report_clock_figures "after the tree"
report_clock_skew
report_corners "after the tree"
source $env(FABRIC_FLOW)/ring_report.tcl
report_ring_links "after the tree"
report_checks -path_delay max -scenes ss -format full_clock_expanded
report_checks -path_delay min -scenes ff -format full_clock_expanded
report_design_area

check_net_names
write_db $build/cts.odb
