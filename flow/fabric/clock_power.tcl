# Power of the top's clock network at TT on global-route parasitics, as the power virus runs it
# usage: FABRIC_POWER_ODB=db FABRIC_BUILD=... FABRIC_FLOW=flow/fabric FABRIC_TILE_VIEWS=... openroad -exit clock_power.tcl
# Every flop of the top is clocked in every cycle, with or without the virus, since the top has no
# clock gate, so the clock's own activity is the virus's. The group "Clock" holds the clock
# buffers and the wires that they drive, the tiles' clock pins among their loads; the flops' own
# clock pins count under "Sequential".
set env(FABRIC_CORNERS) TT
read_db $env(FABRIC_POWER_ODB)
source $env(FABRIC_FLOW)/setup.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/wsf_fabric.func.sdc
estimate_parasitics -global_routing
report_power -digits 4
