# Tile core utilization: cell area, monitor included, over the core area
#
# Taps, fill and decap are left out, spare cells counted. The outline is fixed, so the floorplan
# figure is reported against it and must stay under the global placer's target density; the final
# figure is reported.

set target [expr {100.0 * $env(TILE_UTILIZATION)}]
set ceiling [expr {100.0 * $env(TILE_PLACE_DENSITY)}]

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

source $env(TILE_ROOT)/flow/common/spares.tcl

# Utilization and the spares' area in um2. The floorplan has no spares yet, so their planned area
# is added to it.
proc utilization {path planned} {
  if {![file exists $path]} { fail "missing $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spares 0.0
  if {$planned} {
    set sites [spare_grid_sites [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $::env(TILE_SPARE_PITCH) $dbu]
    set spares [expr {[llength $sites] * [spare_cluster_area $db $::env(TILE_SPARE_CELLS) $::env(TILE_SPARE_VT)] * $dbu * $dbu}]
  }
  set area $spares
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    set area [expr {$area + $size}]
    if {[string match spare_* [$inst getName]]} { set spares [expr {$spares + $size}] }
  }
  return [list [expr {100.0 * $area / ([$core dx] * double([$core dy]))}] [expr {$spares / ($dbu * $dbu)}] \
    [expr {100.0 * $spares / $area}]]
}

lassign [utilization $env(CHECK_FLOORPLAN_ODB) 1] floorplan spares share
puts [format "floorplan %.2f%% in the fixed outline with %.1f um2 of planned spares, %.2f%% of cell area (sized at %.0f%%, placement density %.0f%%)  from %s" \
  $floorplan $spares $share $target $ceiling $env(CHECK_FLOORPLAN_ODB)]
if {$floorplan > $ceiling} { fail [format "floorplan utilization %.2f%% is over the placement density of %.0f%%" $floorplan $ceiling] }

if {![file exists $env(CHECK_FINAL_ODB)]} {
  if {[file exists $env(CHECK_PLACED_ODB)]} {
    lassign [utilization $env(CHECK_PLACED_ODB) 0] placed spares share
    puts [format "placed    %.2f%%, spares %.1f um2, %.2f%% of cell area  from %s" $placed $spares $share $env(CHECK_PLACED_ODB)]
  }
  fail "missing $env(CHECK_FINAL_ODB)"
}
lassign [utilization $env(CHECK_FINAL_ODB) 0] final spares share
puts [format "final     %.2f%%, spares %.1f um2, %.2f%% of cell area  from %s" $final $spares $share $env(CHECK_FINAL_ODB)]
if {$spares <= 0} { fail "no spare cells in $env(CHECK_FINAL_ODB)" }
puts "PASS utilization"
