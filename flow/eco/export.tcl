# The base database as the mapper reads it: netlist, placed cells and setup slack at every output

source $::env(ECO_ROOT)/$::env(ECO_CORNERS)
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_ROOT)/$::env(ECO_SDC)
set_propagated_clock [all_clocks]
# A base without parasitics (the fabric's final stage writes none) is extracted here
if {[file exists $::env(ECO_SPEF)]} {
  read_spef $::env(ECO_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}
# The port budgets stand at the mean clock arrival, which the SDC measures as it is read, so it
# is read again on the propagated clock and the parasitics (as in timing.tcl)
read_sdc $::env(ECO_ROOT)/$::env(ECO_SDC)
set_propagated_clock [all_clocks]
set output $::env(ECO_OUTPUT)
set block [ord::get_db_block]

write_verilog $output/base.v

# Cells: name, master, centre in um, placement status
set dbu [$block getDbUnitsPerMicron]
set table [open $output/cells.tsv w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $table [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f $x] [format %.3f $y] [$inst getPlacementStatus]] \t]
}
close $table

# Worst setup slack at the slow corner on every cell output, in ps
set table [open $output/slacks.tsv w]
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  puts $table "[get_full_name $pin]\t[get_property $pin slack_max]"
}
close $table
puts "\[INFO ECO-1\] export: [llength [$block getInsts]] cells"
