# wsf_tile floorplan and scan targets, on the scan-swapped floorplan and the placed database

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc area_um2 {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($::dbu * $::dbu)}]
}

set platform $::env(FLOW_HOME)/platforms/asap7
set root $::env(TILE_ROOT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $root/views/wsf_monitor.lef

# Utilization at floorplan, scan flops and taps included
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(TILE_FLOORPLAN)
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_um2 [$inst getBBox]]}]
}
# Spare cells come at placement, so their planned area is added here.
source $root/flow/common/spares.tcl
source $root/flow/common/spare_check.tcl
set core [$block getCoreArea]
set spare_sites [spare_grid_sites [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $::env(TILE_SPARE_PITCH) $dbu]
set spare_area [expr {[llength $spare_sites] * [spare_cluster_area $floorplan $::env(TILE_SPARE_CELLS) $::env(TILE_SPARE_VT)]}]
set utilization [expr {100.0 * ($used + $spare_area) / [area_um2 $core]}]
# The outline is fixed, so the utilization is reported against it. It must stay under the global
# placer's target density, or placement cannot spread the cells.
set target [expr {100.0 * $::env(TILE_UTILIZATION)}]
set ceiling [expr {100.0 * $::env(TILE_PLACE_DENSITY)}]
puts "utilization at floorplan [format %.1f $utilization]% in the fixed outline with [format %.1f $spare_area] um2 of spares (sized at [format %.0f $target]%, placement density [format %.0f $ceiling]%)"
if {$utilization > $ceiling} { fail "utilization [format %.1f $utilization]% is over the placement density of [format %.0f $ceiling]%" }

# Placed tile
read_db $::env(TILE_PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
puts "die [format %.2f $width] x [format %.2f $height] um"
if {$width != $height} { fail "die is not square" }

# Monitor fixed in the northeast keep-out, no std cell under it
set keepout $::env(TILE_KEEPOUT)
set keepout_x [expr {round(([$die xMax] / double($dbu) - $keepout) * $dbu)}]
set keepout_y [expr {round(([$die yMax] / double($dbu) - $keepout) * $dbu)}]
set monitors {}
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend monitors $inst
    if {[$inst getPlacementStatus] ne "FIRM"} { fail "[$inst getName] is not fixed" }
    if {[$box xMin] != $keepout_x || [$box yMin] != $keepout_y || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
      fail "[$inst getName] does not fill the northeast keep-out"
    }
    continue
  }
  if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
    if {[incr intruders] <= 5} { fail "[$inst getName] lies in the monitor keep-out" }
  }
}
if {[llength $monitors] != 1} { fail "expected one monitor block, found [llength $monitors]" }
puts "keep-out: [llength $monitors] monitor, $intruders std cells inside"

# Pin sides and layers
set max_layer [[[$block getTech] findLayer $::env(TILE_MAX_LAYER)] getRoutingLevel]
if {$::env(TILE_MAX_LAYER) ne "M6" || $::env(TILE_MIN_LAYER) ne "M1"} {
  fail "routing layers are $::env(TILE_MIN_LAYER) to $::env(TILE_MAX_LAYER), not M1 to M6"
}
set sides {
  {^(core_push|core_pop|monitor_|scan_in|scan_out)} south
  {^(clk|rst_n|scan_en|tile_id|dist_|tile_idle)} north
  {^ring_in} west
  {^ring_out} east
}
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { fail "$name has no pin"; continue }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] > $max_layer} { fail "$name is on [[$box getTechLayer] getName]" }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list south $y north [expr {$height - $y}] west $x east [expr {$width - $x}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set expected ""
  foreach {pattern edge} $sides {
    if {[regexp $pattern $name]} { set expected $edge; break }
  }
  if {$side ne $expected} {
    if {[incr wrong] <= 5} { fail "$name is on the $side edge, not $expected" }
    continue
  }
  if {$name eq "clk" && abs($x - $width / 2) > 1.0} { fail "clk is [format %.2f $x] um along the north edge, not at its centre" }
  if {[regexp {^ring_} $name] && $y < $height / 2} { fail "$name is not at the north end of its edge" }
  if {[regexp {^ring_out} $name] && $y > $height - $keepout} { fail "$name is beside the keep-out" }
  if {[regexp {^(monitor_|scan_in|scan_out)} $name] && $x > $width / 4} { fail "$name is not at the west end of the south edge" }
}
puts "pins: [llength [$block getBTerms]], $wrong on the wrong side"

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [$sbox getTechLayer]
      } elseif {[$sbox getTechVia] ne "NULL"} {
        set layer [[$sbox getTechVia] getTopLayer]
      } else {
        set layer [[$sbox getBlockVia] getTopLayer]
      }
      set layer [$layer getRoutingLevel]
      if {$layer > $max_layer} { fail "[$net getName] has a shape above $::env(TILE_MAX_LAYER)"; break }
    }
  }
}

# Spare cells against the plan
set core [$block getCoreArea]
set problems [spare_verify $block $spare_sites $::env(TILE_SPARE_CELLS) $::env(TILE_SPARE_VT) \
  [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] $::env(TILE_SPARE_REACH)]
foreach problem [lrange $problems 0 9] { fail "spares: $problem" }
if {[llength $problems] > 10} { fail "spares: [expr {[llength $problems] - 10}] more problems" }
puts [format "spares: %d clusters, %d cells, %.1f um2 (%.2f%% of cell area), every point within %.1f um, cells up to %.1f um from their sites" \
  [dict get $spare_figures sites] [dict get $spare_figures cells] [dict get $spare_figures area] [dict get $spare_figures share] \
  [dict get $spare_figures reach] [dict get $spare_figures offset]]

# Scan chains, traced from scan_in through SI and QN to scan_out
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
# Port buffers and hold buffers may sit between chain elements: step through
# a net's single buffer or inverter load to the net it drives.
proc through_buffers {net} {
  while {$net ne "NULL"} {
    set loads [$net getITerms]
    set inputs {}
    foreach iterm $loads {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { break }
    set inst [[lindex $inputs 0] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { break }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq ""} { break }
    set net [$output getNet]
  }
  return $net
}

# Whether a net reaches a port directly or through a few buffers
proc reaches_port {net port depth} {
  if {$net eq "NULL"} { return 0 }
  if {$port in [$net getBTerms]} { return 1 }
  if {$depth == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [reaches_port [$output getNet] $port [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

set lengths {}
set chains $::env(TILE_SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
    }
    if {[llength $next] != 1} { break }
    set flop [lindex $next 0]
    if {[dict get $flops [$flop getName]]} { fail "chain $chain loops at [$flop getName]"; break }
    dict set flops [$flop getName] 1
    incr length
    set last $flop
    set net [through_buffers [[$flop findITerm QN] getNet]]
    if {$net eq "NULL"} { break }
  }
  set ends [reaches_port $net [$block findBTerm "scan_out\[$chain\]"] 4]
  if {!$length || !$ends} { fail "chain $chain is not stitched from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)" }
  if {$last ne "" && [[[$last findITerm D] getNet] getBTermCount]} { fail "chain $chain ends on [$last getName], fed straight from a port" }
  lappend lengths $length
}
set missed [llength [lsearch -all [dict values $flops] 0]]
set spare_flops [llength [lsearch -all [dict keys $flops] spare_*]]
puts "scan chains: $lengths, $missed flops on no chain, $spare_flops spare flops"

if {$missed} { fail "$missed scan flops are on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { fail "chains are not balanced" }

if {$failures} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"
