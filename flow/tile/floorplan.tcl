# wsf_tile floorplan: fixed die, monitor keep-out, pins, deque columns, taps

source $::env(TILE_ROOT)/flow/tile/load.tcl
read_verilog $::env(TILE_INPUT)
link_design wsf_tile
read_sdc $root/flow/constraints/wsf_tile.flow.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# Cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Fixed outline
# The die side is the one frozen with the RTL (the sign-off die area goal holds it), and the
# utilization that results is reported against the target.
set margin $::env(TILE_CORE_MARGIN)
set side $::env(TILE_DIE_SIDE)
set core_side [expr {$side - 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_side * $core_side)}]
puts "\[INFO TILE-1\] scan cell area [format %.1f $cell_area] um2, monitor [format %.1f $macro_area] um2, core [format %.2f $core_side] um, die [format %.2f $side] um, utilization [format %.1f [expr {100 * $utilization}]]% (target [format %.0f [expr {100 * $::env(TILE_UTILIZATION)}]]%)"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side $side] \
  -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Spare cells that placement will add
source $root/flow/common/spares.tcl
set core [$block getCoreArea]
set spare_sites [llength [spare_grid_sites [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $::env(TILE_SPARE_PITCH) $dbu]]
set spare_area [expr {$spare_sites * [spare_cluster_area $db $::env(TILE_SPARE_CELLS) $::env(TILE_SPARE_VT)]}]
puts "\[INFO TILE-22\] spares: $spare_sites clusters, [format %.1f $spare_area] um2 ([format %.2f [expr {100 * $spare_area / $cell_area}]]% of the scan cell area), utilization with them [format %.1f [expr {100 * ($cell_area + $macro_area + $spare_area) / ($core_side * $core_side)}]]%"

# Monitor keep-out, northeast corner
set keepout $::env(TILE_KEEPOUT)
set monitor ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend monitor $inst }
}
if {[llength $monitor] != 1} { error "expected one monitor block, found [llength $monitor]" }
$monitor setOrient R0
$monitor setLocation [um [expr {$side - $keepout}]] [um [expr {$side - $keepout}]]
$monitor setPlacementStatus FIRM

# A hard blockage over the keep-out and its halo keeps std cells from under the monitor, and the
# halo leaves room for the grid that closes around it.
set halo 1.08
odb::dbBlockage_create $block [um [expr {$side - $keepout - $halo}]] [um [expr {$side - $keepout - $halo}]] [um $side] [um $side]

# Pins
# Vertical pins alternate between M3 and M5, horizontal pins sit on M4, each on its own track.
proc ports_of {patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend found [list [regsub {\[\d+\]$} $name {}] $index $name]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $entry 2 }]
}

proc on_track {layer value} {
  set tracks {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048}}
  lassign [dict get $tracks $layer] offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_row {names edge from to} {
  global side
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set position [expr {$from + $step / 2}]
  set index 0
  foreach name $names {
    if {$edge in {south north}} {
      set layer [expr {$index % 2 ? "M3" : "M5"}]
      set x [on_track $layer $position]
      set y [expr {$edge eq "south" ? 0 : $side}]
      set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.2] -force_to_die_boundary
    } else {
      set y [on_track M4 $position]
      set x [expr {$edge eq "west" ? 0 : $side}]
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list 0.2 0.024] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
    incr index
  }
}

# south, west end: monitor and scan
set test_ports [concat [ports_of {monitor_alarm monitor_code[*]}] [ports_of {scan_in[*] scan_out[*]}]]
set lane_start [expr {$margin + 0.2 * [llength $test_ports] + 0.5}]
place_row $test_ports south $margin [expr {$lane_start - 0.5}]

# south: core c under its own deque column, push and pop bits interleaved
set lane_width [expr {($side - $margin - $lane_start) / 4.0}]
set push_data [ports_of {core_push_data[*]}]
set pop_data [ports_of {core_pop_data[*]}]
for {set core 0} {$core < 4} {incr core} {
  set names [list "core_push_valid\[$core\]" "core_push_ready\[$core\]" "core_pop_valid\[$core\]" "core_pop_ready\[$core\]"]
  for {set bit [expr {64 * $core}]} {$bit < 64 * ($core + 1)} {incr bit} {
    lappend names [lindex $push_data $bit] [lindex $pop_data $bit]
  }
  set from [expr {$lane_start + $core * $lane_width}]
  place_row $names south $from [expr {$from + $lane_width}]
  set lane_span($core) [list $from [expr {$from + $lane_width}]]
}

# north: clock at the centre, distributor to the west, control and status to the east
set centre [expr {$side / 2.0}]
place_pin -pin_name clk -layer M5 -location [list [on_track M5 $centre] $side] -pin_size {0.024 0.2} -force_to_die_boundary
place_row [concat [ports_of {dist_data[*]}] [ports_of {dist_core[*] dist_valid dist_credit}]] north [expr {$side * 0.15}] [expr {$centre - 0.5}]
place_row [concat [ports_of {rst_n scan_en tile_id[*] tile_idle}]] north [expr {$centre + 0.5}] [expr {$side - $keepout - $halo - 1.0}]

# west, north end: ring input beside the central channel
set ring_top [expr {$side - $margin - 0.3}]
set ring_in [lreverse [ports_of {ring_in[*]}]]
place_row $ring_in west [expr {$ring_top - 0.144 * [llength $ring_in]}] $ring_top

# west, below it: the neighbour eject input from the same stop
set ring_top [expr {$ring_top - 0.144 * [llength $ring_in] - 0.3}]
set ring_in_neighbour [lreverse [ports_of {ring_in_neighbour[*]}]]
place_row $ring_in_neighbour west [expr {$ring_top - 0.144 * [llength $ring_in_neighbour]}] $ring_top

# east, north end below the keep-out: ring output
set ring_top [expr {$side - $keepout - $halo - 0.3}]
set ring_out [concat [ports_of {ring_out[*]}] [ports_of ring_out_taken]]
place_row $ring_out east [expr {$ring_top - 0.144 * [llength $ring_out]}] $ring_top

set unplaced 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} { error "$unplaced pins are not placed" }

# Deque columns
# Each lane's deque, push port and pop port are fenced in a column under the lane's core pins, with
# a strip along the north edge left for the steal engine, ring port, thieves and distributor port.
# The placer sees about 1.2 times the area counted here (pin density), so a column sized at 0.66
# ran at 79% and congested M3 and M5 at its ends. At 0.58 it runs near 68%, as the strip does.
foreach inst [$block getInsts] {
  if {[regexp {^lane\\?\[(\d)\\?\]\.(u_deque|u_push_port|u_pop_port)[./]} [$inst getName] -> core]} {
    lappend column($core) $inst
  }
}
set column_utilization 0.58
set north_strip 10.0
for {set core 0} {$core < 4} {incr core} {
  if {![info exists column($core)]} { error "no deque column cells found for lane $core" }
  set area 0.0
  foreach inst $column($core) {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
      set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  lassign $lane_span($core) from to
  set x1 [expr {max($from + 0.54, $margin)}]
  set x2 [expr {min($to - 0.54, $side - $margin)}]
  set height [expr {min($area / (($x2 - $x1) * $column_utilization), $core_side - $north_strip)}]
  set region [odb::dbRegion_create $block deque_column_$core]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x1] [um $margin] [um $x2] [um [expr {$margin + $height}]]
  set group [odb::dbGroup_create $region deque_column_$core]
  foreach inst $column($core) { $group addInst $inst }
  puts "\[INFO TILE-2\] deque column $core: [llength $column($core)] cells, x [format %.2f $x1] to [format %.2f $x2], height [format %.2f $height] um"
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

write_db $::env(TILE_OUTPUT)
