# SDC of one mode for a level's netlist, written out with every port budget resolved (OpenSTA)
#
# The mode's SDC counts port budgets from the register nearest the clock tree's mean arrival, which
# it finds at every corner. The written SDC names that register's clock pin, so it needs no sourced procedure.

source $::env(HANDOFF_ROOT)/flow/handoff/cells.tcl
define_corners ss tt ff
foreach corner {ss tt ff} {
  read_cells [string toupper $corner] $corner
  read_level_libs $corner $corner
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
foreach corner {ss tt ff} {
  read_spef -corner $corner [format $::env(HANDOFF_SPEF) $corner]
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Worst slack at each corner, for the written SDC to be read back against
set slacks [open $::env(HANDOFF_OUTPUT).worst w]
foreach corner {ss tt ff} {
  foreach side {max min} {
    puts $slacks "$corner $side [format %.3f [worst_slack -corner $corner -$side]]"
  }
}
close $slacks
write_sdc -no_timestamp $::env(HANDOFF_OUTPUT)
