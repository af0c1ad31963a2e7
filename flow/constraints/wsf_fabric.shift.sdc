# wsf_fabric scan shift mode, in ps and fF

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable
# scan_en drives every SE pin, in the top and in the tiles, and keeps its port
# budget below, so that its setup and hold to each SE pin are timed. With SE
# free the flops' D paths are timed at the shift period too.

# Drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports are static during shift but keep a budget at the shift clock
set quiet_inputs [get_ports {core_push_valid[*] core_push_data[*] core_pop_ready[*] ingress_tvalid ingress_tuser ingress_tdata[*]}]
set quiet_outputs [get_ports {core_push_ready[*] core_pop_valid[*] core_pop_data[*] ingress_tready fabric_idle monitor_alarm[*] monitor_code[*]}]
set_input_delay {*}$outside -max 2000 $quiet_inputs
set_input_delay {*}$outside -min 0 $quiet_inputs
set_output_delay {*}$outside -max 2000 $quiet_outputs
set_output_delay {*}$outside -min 0 $quiet_outputs

# Reset
# rst_n is asynchronous at the port and enters the two-flop synchronizer of
# wsf_reset_sync. We bound the wire instead of timing it against clk, and drop
# its hold check, because the synchronizer absorbs any arrival time.
# The delay counts from the clock edge itself, not from the registers' mean
# arrival, because set_max_delay -ignore_clock_latency would still count a
# reference pin's latency into the wire.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 560 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
