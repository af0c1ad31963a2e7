# Worst setup and hold slack at every port of a level, through its netlist or its Liberty view (OpenSTA)

source $::env(HANDOFF_ROOT)/flow/handoff/cells.tcl
read_cells $::env(HANDOFF_CORNER)
read_level_libs [string tolower $::env(HANDOFF_CORNER)]
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
if {[info exists ::env(HANDOFF_SPEF)]} { read_spef $::env(HANDOFF_SPEF) }
set ::handoff_driver [info exists ::env(HANDOFF_DRIVER)]
read_sdc $::env(HANDOFF_ROOT)/flow/handoff/compare.sdc

proc slack {port property} {
  set value [get_property $port $property]
  if {abs($value) > 1e6} { return - }
  return [format %.2f $value]
}

# Slacks of rising and falling data at every port
set out [open $::env(HANDOFF_OUTPUT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set direction [get_property $port direction]
  # OpenSTA gives a port whose net reaches no pin a slack of 0. The port's net carries its name.
  set net [get_nets -quiet $name]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
    puts $out "$name $direction - - - -"
    continue
  }
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend values [slack $port $property]
  }
  puts $out "$name $direction [join $values]"
}
close $out
