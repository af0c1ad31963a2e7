# wsf_tile placement: timing-driven global placement, scan stitching, repair, detailed placement

source $::env(TILE_ROOT)/flow/tile/load.tcl
source $root/flow/tile/reports.tcl
source $root/flow/tile/fences.tcl
read_db $::env(TILE_INPUT)
read_sdc $root/flow/constraints/wsf_tile.flow.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$::env(TILE_MAX_LAYER) -clock M4-$::env(TILE_MAX_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL* FILLER* DECAP*}

# Port buffers
# Every switching port gets its own buffer ahead of global placement, which then places it by its pin.
# The port nets are set dont_touch, so that no later repair removes a port buffer or loads a port net.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
proc tile_hold_port_nets {} {
  set held 0
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 1} continue
    set iterm [lindex [$net getITerms] 0]
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    $net setDoNotTouch 1
    incr held
  }
  puts "\[INFO TILE-16\] $held port nets end on a port buffer"
}
tile_hold_port_nets

# Global placement
global_placement -timing_driven -routability_driven -density $::env(TILE_PLACE_DENSITY) -skip_io
tile_release_columns

# Port buffers at their pins
# Global placement pulls a port buffer toward its register, and a register that follows its loads
# across the tile (ring_in's payload register, drawn to the pop ports in the deque columns) left a
# port net 70 um long with a 351 ps edge at SS. A buffer more than 10 um from its pin goes to the
# pin, and repair_design then buffers the net behind it.
# The buffer stands port_buffer_inset um inside the core's edge. Flush with the core's edge, the
# tile's router dropped the pin wires to M3 within the last 0.3 um before the pins, and the
# fabric's router, which sees those shapes in the abstract's edge band, left five spacing markers at
# a tile's ring_out pins (runs/wsf_fabric record 14).
set port_buffer_inset 1.0
proc at_pin {inst bterm} {
  set core [$::block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  set inset [expr {round($::port_buffer_inset * $::dbu)}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $height)}]
  if {[$box xMin] <= [$die xMin]} { set x [expr {[$core xMin] + $inset}] }
  if {[$box xMax] >= [$die xMax]} { set x [expr {[$core xMax] - $width - $inset}] }
  if {[$box yMin] <= [$die yMin]} { set y [expr {[$core yMin] + $inset}] }
  if {[$box yMax] >= [$die yMax]} { set y [expr {[$core yMax] - $height - $inset}] }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch] || [$net getITermCount] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set box [$inst getBBox]
  if {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin]) <= 10 * $dbu} continue
  at_pin $inst $bterm
  incr moved
}
puts "\[INFO TILE-18\] $moved port buffers moved to their pins"

# Input buffers with far loads
# With the buffer at its pin, an input whose loads lie across the tile is driven over up to 60 um by a
# BUFx2 (core_pop_ready, ring_out_taken). The tile's budgets allow it, but the fabric pays for it in the
# view's setup arcs, which grew 30 to 40 ps with the move and cost the fabric's ring path into a tile
# its margin. An input buffer of ring_out_taken or core_pop_ready whose farthest load lies more than
# 20 um away becomes a BUFx6f in LVT.
# The rule took every input at first (381 buffers). The faster paths raised each pin's hold need,
# and on core_push_data the fabric paid for it with 804 hold buffers at global route in the strips
# between the tiles and the fabric's edge, where its detailed route then converged slowly (runs/wsf_tile
# record 15). So it takes only the two inputs whose setup the fabric needs.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set strengthened 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  if {![regexp {^(ring_out_taken$|core_pop_ready\[)} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch] || [$net getITermCount] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  set reach 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [centre [$iterm getInst]] load_x load_y
    set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if {$reach <= 20 * $dbu} continue
  $inst swapMaster $strong
  incr strengthened
}
puts "\[INFO TILE-19\] $strengthened input buffers of ring_out_taken and core_pop_ready with loads more than 20 um away are BUFx6f"

# Routing obstructions in the edge band
# The fabric's router sees the tile's own shapes within 0.1 um of its edge (abstract_border.py), and
# a via or jog of the tile's there lies beside the pin that the fabric reaches. Along each edge the
# layers that cross it (M3 and M5 on the east and west, whose pins are on M4; M4 and M6 on the south
# and north, whose pins are on M3 and M5) are blocked in the outer edge_band um, so that the tile
# reaches its pins there only along the pins' own layer.
set edge_band 0.4
set band [expr {round($edge_band * $dbu)}]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set obstructions 0
foreach {edge layers} {west {M3 M5} east {M3 M5} south {M4 M6} north {M4 M6}} {
  switch $edge {
    west  { set box [list [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax]] }
    east  { set box [list [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]] }
    south { set box [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]] }
    north { set box [list [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]] }
  }
  foreach name $layers {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
    incr obstructions
  }
}
puts "\[INFO TILE-20\] $obstructions routing obstructions in the [format %.2f $edge_band] um edge band"

# Spare cells
# One cluster in the centre of each square of a grid over the core, added after global placement so
# that they take no part in it. Their flops are clocked from the clock port like the other free
# flops and are stitched into the chains below with them.
source $root/flow/common/spares.tcl
set spare_sites [spare_grid_sites [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
  [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] $::env(TILE_SPARE_PITCH) $dbu]
set scan_flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { set scan_flop $inst; break }
}
set spares [spare_clusters $spare_sites $::env(TILE_SPARE_CELLS) $::env(TILE_SPARE_VT) \
  [[$block findBTerm clk] getNet] [[$scan_flop findITerm SE] getNet]]
set spare_area [spare_cluster_area [ord::get_db] $::env(TILE_SPARE_CELLS) $::env(TILE_SPARE_VT)]
puts [format "\[INFO TILE-21\] %d spare clusters at a %.2f um pitch, %d cells, %.1f um2" \
  [llength $spare_sites] $::env(TILE_SPARE_PITCH) [llength $spares] [expr {[llength $spare_sites] * $spare_area}]]

# Scan chains by location
# Flops are split by x into balanced stripes, one chain each. A chain climbs the west half of its stripe
# and comes down the east half, so both of its ends lie near the south edge.

proc band_order {flops direction} {
  set band [expr {round(2.16 * $::dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    if {$direction eq "down"} { set row [expr {-$row}] }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# A flop whose D comes straight from an input port (through buffers or inverters at most) may be a
# synchronizer's first stage, and a chain must not end on one.
proc from_port {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# The tie cell that held scan_out, with any port buffer behind it, is left without a load.
proc remove_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [$net getITermCount] == 1 && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    set net $input
  }
}

# Scan ports are joined only now, so their buffers are added here, at the pin, for legalization to
# place.
proc buffer_scan_port {bterm} {
  set name [regsub -all {[][]} [$bterm getName] _]
  set outer [$bterm getNet]
  set inner [odb::dbNet_create $::block ${name}buffered]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}port_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] { $iterm connect $inner }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
    set outer $inner
  }
  $outer setDoNotTouch 1
  at_pin $buffer $bterm
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [list [lindex [centre $inst] 0] $inst] }
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
set chains $::env(TILE_SCAN_CHAINS)
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [band_order [lrange $stripe 0 [expr {$half - 1}]] up] [band_order [lrange $stripe $half end] down]]
  for {set last [expr {[llength $order] - 1}]} {[from_port [lindex $order $last]]} {incr last -1} {}
  if {$last != [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} { $tied setDoNotTouch 0 }
  $scan_out disconnect
  $scan_out connect $previous
  remove_dangling $tied
  buffer_scan_port [$block findBTerm "scan_in\[$chain\]"]
  buffer_scan_port $scan_out
  puts "\[INFO TILE-5\] scan chain $chain: [llength $order] flops"
}

# Electrical repair, setup repair and legal placement
# Synthesis maps to LVT and RVT only. Setup repair may then move cells of the critical paths to SLVT,
# which keeps SLVT well under its 25% share. The margin covers what legalization costs the worst paths.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement -max_displacement {1000 200}

# Legalization still costs the steal path more than the margin, so a second round repairs on the
# legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement -max_displacement {1000 200}
# No optimize_mirroring in any stage: its greedy order follows where the nets lie in memory, so
# runs on one input mirrored one cell more or fewer and the tile's later stages parted.
check_placement -verbose
spare_fix $block

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
tile_report_timing place
tile_report_cells place

write_db $::env(TILE_OUTPUT)
