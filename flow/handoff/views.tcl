# Liberty view of one level at one corner, from its netlist and extracted parasitics (OpenSTA)

source $::env(HANDOFF_ROOT)/flow/handoff/cells.tcl
read_cells $::env(HANDOFF_CORNER)
read_level_libs [string tolower $::env(HANDOFF_CORNER)]
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_ROOT)/flow/handoff/views.sdc

set top $::env(HANDOFF_TOP)
set view $::env(HANDOFF_OUTPUT)
set library ${top}_[string tolower $::env(HANDOFF_CORNER)]
write_timing_model -library_name $library -cell_name $top $view

# Models at slower input edges, for the setup and hold tables
set data_inputs [all_inputs -no_clocks]
foreach edge $::env(HANDOFF_EDGES) {
  set_input_transition $edge $data_inputs
  write_timing_model -library_name $library -cell_name $top $view.edge$edge
}
set_input_transition 0 $data_inputs

# Outputs over the load
# The model's clock-to-output tables add a lumped load to the driver, which misses the wire between
# the driver and the pin. The latest and earliest arrival and slew at each pin are measured instead
# at every load, for the late and the early view. OpenSTA keeps each net's parasitics reduced for
# the load it first timed, so the SPEF is read again after every change of load.
set period [get_property [get_clocks clk] period]
set_output_delay 0 -clock clk [all_outputs]
set measured [open $view.loads w]
foreach load $::env(HANDOFF_LOADS) {
  set_load -pin_load $load [all_outputs]
  read_spef $::env(HANDOFF_SPEF)
  foreach port [all_outputs] {
    set values {}
    foreach rf {rise fall} {
      set late [get_property $port slack_max_$rf]
      set early [get_property $port slack_min_$rf]
      if {abs($late) > 1e6 || abs($early) > 1e6} break
      lappend values [expr {$period - $late}] $early [get_property $port slew_max_$rf] [get_property $port slew_min_$rf]
    }
    if {[llength $values] == 8} {
      puts $measured "[get_full_name $port] $load [join [lmap value $values { format %.5f $value }]]"
    }
  }
}
close $measured
