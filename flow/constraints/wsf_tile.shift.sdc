# wsf_tile, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en drives every SE pin, the scan flops' and the clock gates', and keeps its port budget here, so
# that its setup and hold to each SE pin are timed. With SE free the flops' D paths are timed at the
# shift period too.

source [file join [file dirname [info script]] wsf_tile.boundary.sdc]
