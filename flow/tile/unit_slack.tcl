# Setup slack at SS of every gate output in the units that late changes touch, binned per unit
#
# Reads TILE_INPUT and its extracted TILE_SPEF. No stage reads this script; it gave the slack spread
# from which the spare cells' reach is set.

set ::env(TILE_CORNERS) slow
source $::env(TILE_ROOT)/flow/tile/corners.tcl
read_db $::env(TILE_INPUT)
set ::clock_tree_built 1
read_sdc $root/flow/constraints/wsf_tile.flow.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(TILE_SPEF)
set block [ord::get_db_block]

set units {u_arbiter u_push_port u_pop_port u_deque u_thief u_steal_engine u_ring_port u_config u_dist_port}
set bounds {20 40 60 100}
foreach unit $units { set bins($unit) {0 0 0 0 0} }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set name [$inst getName]
  set unit ""
  foreach candidate $units {
    if {[string first $candidate $name] >= 0} { set unit $candidate; break }
  }
  if {$unit eq ""} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    set bin [llength $bounds]
    for {set index 0} {$index < [llength $bounds]} {incr index} {
      if {$slack < [lindex $bounds $index]} { set bin $index; break }
    }
    lset bins($unit) $bin [expr {[lindex $bins($unit) $bin] + 1}]
  }
}

puts "unit: outputs under 20, 20 to 40, 40 to 60, 60 to 100, 100 ps and over"
foreach unit $units { puts "$unit: $bins($unit)" }
