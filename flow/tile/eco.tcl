# wsf_tile ECO on the routed tile: repair on extracted parasitics, then an incremental route

source $::env(TILE_ROOT)/flow/tile/corners.tcl
source $root/flow/tile/reports.tcl
read_db $::env(TILE_INPUT)

# Extraction drops the router's patches from the database, and a detailed route after it in the same
# session crashed on broken nets. This script therefore extracts in a child session of its own.
if {[info exists ::env(TILE_ECO_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(TILE_ECO_SPEF)
  exit
}
set stage_dir [file dirname $::env(TILE_OUTPUT)]
set spef $stage_dir/8_route.spef
set ::env(TILE_ECO_SPEF) $spef
exec openroad -no_init -no_splash -threads $::env(OMP_NUM_THREADS) -exit [info script] > $stage_dir/extract.log 2>@1
unset ::env(TILE_ECO_SPEF)

set ::clock_tree_built 1
read_sdc $root/flow/constraints/wsf_tile.flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TILE_MAX_LAYER) -clock M4-$::env(TILE_MAX_LAYER)
set_global_routing_layer_adjustment M2-$::env(TILE_MAX_LAYER) 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL* FILLER* DECAP*}
set block [ord::get_db_block]

# Extracted parasitics
# The SPEF is read for each corner. Read once, the fast corner's hold came out 5 ps better than
# sign-off's.
foreach corner $corners {
  read_spef -corner $corner $spef
}
tile_report_timing eco_before
report_check_types -max_slew -max_capacitance -violators -digits 1

# Cells and connections before the repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair
# Slew keeps a margin of 20%, since the ECO route redraws every wire after this repair: at 10% an
# enable net of 84 flops came out 0.3 ps over the 320 ps limit at FF after it. Hold keeps the 6 ps
# that flat timing takes from a block.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 6 -max_buffer_percent 5

# Legalization moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {1000 200}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed or moved lose their wires, and are routed again.
# A Vt swap counts too. One kept in place with its wiring left two nets open at sign-off.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
  dict set changed $name $net
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "\[INFO TILE-17\] eco: [dict size $changed] nets to route again, $added cells added"
global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt

# Every signal net with two or more pins must end up wired.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [llength [$net getBTerms]] < 2} continue
  dict set changed [$net getName] $net
  incr unwired
}
puts "\[INFO TILE-17\] eco: $unwired nets without wires before the detailed route"

# With the wires of the other nets in place, the router stopped on a pin without access point that no
# change had touched (DRT-1231, the SE pin of a deque flop, after one added cell and eight nets), as
# the fabric's ECO route did twice. The route stage never met it, so every signal wire is taken up
# and the router starts from the guides as it did there, which costs the tile about ten minutes.
if {[dict size $changed]} {
  set wired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
  puts "\[INFO TILE-17\] eco: the wires of $wired more nets taken up"
  detailed_route -output_drc $stage_dir/eco_drc.rpt -save_guide_updates -verbose 1
  set violations [detailed_route_num_drvs]
  puts "\[INFO TILE-14\] eco: $violations violations after detailed route"
  if {$violations} { error "$violations routing violations after the ECO route" }
}

tile_report_cells eco
write_db $::env(TILE_OUTPUT)
