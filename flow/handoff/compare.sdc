# Port environment for timing a level through its Liberty view and through its netlist alike
#
# Every budget is zero, so a port's slack is its arrival or requirement, and the clock is ideal at
# its pin. The outputs carry 5 fF. The data inputs have an 80 ps edge, between the points of the
# view's tables, or with handoff_driver set, the driver that the integration notes assume. No
# derates, since the views carry none.
create_clock -name clk -period 1119.8 [get_ports clk]
set_propagated_clock [get_clocks clk]

set data_inputs [all_inputs -no_clocks]
if {[info exists ::handoff_driver] && $::handoff_driver} {
  set_driving_cell -lib_cell $::env(HANDOFF_DRIVER_CELL) -pin Y $data_inputs
} else {
  set_input_transition 80 $data_inputs
}
set_input_delay 0 -clock clk $data_inputs
set_load -pin_load 5 [all_outputs]
set_output_delay 0 -clock clk [all_outputs]
