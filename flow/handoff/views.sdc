# Constraints for writing the Liberty views: the clock alone
#
# write_timing_model sets port delays, loads and derates aside while it works, and a driving cell on
# clk would go into every arc of the model, so none is set here.
create_clock -name clk -period 1119.8 [get_ports clk]
set_propagated_clock [get_clocks clk]
