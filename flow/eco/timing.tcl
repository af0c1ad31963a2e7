# Setup and hold of the routed ECO on its own extraction, at the slow and fast corners, with the
# worst path through each spare taken into use. Sign-off judges; this is the stage's own look.

source $::env(ECO_ROOT)/$::env(ECO_CORNERS)
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_ROOT)/$::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $::env(ECO_OUTPUT)].spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
# The port budgets stand at the mean clock arrival, which the SDC measures when it is read, so it
# is read again on the propagated clock and the parasitics. Read once, the ports kept ideal clock
# budgets (-159 ps of hold at ring_in on the rehearsal's base, against +15.6 ps in sign-off).
read_sdc $::env(ECO_ROOT)/$::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
source $::env(ECO_ROOT)/flow/eco/names.tcl
eco_index
source $::env(ECO_CHANGES_CELLS)
foreach name $eco_cells {
  set inst [eco_find Inst $name]
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach pin $pins {
    puts "\[INFO ECO-8\] [get_full_name $pin]: setup [format %.1f [get_property $pin slack_max]] ps, hold [format %.1f [get_property $pin slack_min]] ps"
  }
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap name $eco_cells { [eco_find Inst $name] getName }]]] -digits 1 -fields {cap slew}
