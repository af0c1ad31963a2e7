# Netlists of a signed-off level, with and without its physical cells

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Physical cells are those without a signal pin: fillers, taps and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
set placed 0
foreach inst [$block getInsts] { incr placed [expr {[[$inst getMaster] getName] in $physical}] }
puts "netlists: [llength $physical] physical masters, $placed placed"

write_verilog -remove_cells $physical $::env(HANDOFF_OUTPUT).v
write_verilog $::env(HANDOFF_OUTPUT)_physical.v
