# Tile core utilization: cell area, monitor included, over the core area
#
# Taps, fill and decap are left out. The outline is fixed, so the floorplan figure is reported
# against it and must stay under the global placer's target density; the final figure is reported.

set target [expr {100.0 * $env(TILE_UTILIZATION)}]
set ceiling [expr {100.0 * $env(TILE_PLACE_DENSITY)}]

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

proc utilization {path} {
  if {![file exists $path]} { fail "missing $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

set floorplan [utilization $env(CHECK_FLOORPLAN_ODB)]
puts [format "floorplan %.2f%% in the fixed outline (sized at %.0f%%, placement density %.0f%%)  from %s" $floorplan $target $ceiling $env(CHECK_FLOORPLAN_ODB)]
if {$floorplan > $ceiling} { fail [format "floorplan utilization %.2f%% is over the placement density of %.0f%%" $floorplan $ceiling] }

if {![file exists $env(CHECK_FINAL_ODB)]} {
  if {[file exists $env(CHECK_PLACED_ODB)]} {
    puts [format "placed    %.2f%%  from %s" [utilization $env(CHECK_PLACED_ODB)] $env(CHECK_PLACED_ODB)]
  }
  fail "missing $env(CHECK_FINAL_ODB)"
}
puts [format "final     %.2f%%  from %s" [utilization $env(CHECK_FINAL_ODB)] $env(CHECK_FINAL_ODB)]
puts "PASS utilization"
