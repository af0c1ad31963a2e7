# wsf_fabric abstract as OpenROAD writes it, and the bump map for fabric_abstract.py

read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUTPUT).lef

source $::env(HANDOFF_BUMPS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach have [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] want $bump_die {
  if {abs($have - $want) > 0.001} { error "the bump map was written for a die of $bump_die um" }
}
set out [open $::env(HANDOFF_OUTPUT).bumps w]
foreach bump $bumps {
  lassign $bump name net x y
  puts $out "$name $net $x $y $bump_pad"
}
close $out
puts "fabric_abstract: [llength $bumps] bumps of $bump_pad um"
