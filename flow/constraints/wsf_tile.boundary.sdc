# wsf_tile boundary, shared by every mode (ps, fF)

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The hand-off timing views are written with ideal inputs, because write_timing_model would count the
# driving cell into every arc of the model.
if {![info exists ::tile_ideal_inputs] || !$::tile_ideal_inputs} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# control, north edge
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en tile_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en tile_id[*]}]

# core ports, south edge
set core_inputs [get_ports {core_push_valid[*] core_push_data[*] core_pop_ready[*]}]
set core_outputs [get_ports {core_push_ready[*] core_pop_valid[*] core_pop_data[*]}]
set_input_delay {*}$outside -max 620 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 620 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# ring, west and east edges
set_input_delay {*}$outside -max 350 [get_ports {ring_in[*] ring_in_neighbour[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in[*] ring_in_neighbour[*]}]
set_input_delay {*}$outside -max 550 [get_ports ring_out_taken]
set_input_delay {*}$outside -min 0 [get_ports ring_out_taken]
set_output_delay {*}$outside -max 550 [get_ports {ring_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out[*]}]

# distributor and idle, north edge
set dist_inputs [get_ports {dist_valid dist_core[*] dist_data[*]}]
set_input_delay {*}$outside -max 550 $dist_inputs
set_input_delay {*}$outside -min 0 $dist_inputs
set_output_delay {*}$outside -max 550 [get_ports {dist_credit tile_idle}]
set_output_delay {*}$outside -min 0 [get_ports {dist_credit tile_idle}]

# monitor, south edge
set_output_delay {*}$outside -max 500 [get_ports {monitor_alarm monitor_code[*]}]
set_output_delay {*}$outside -min 0 [get_ports {monitor_alarm monitor_code[*]}]

# scan, south edge
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
