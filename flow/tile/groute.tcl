# wsf_tile global route, judged for congestion and timing before any detailed route

source $::env(TILE_ROOT)/flow/tile/corners.tcl
source $root/flow/tile/reports.tcl
read_db $::env(TILE_INPUT)
set ::clock_tree_built 1
read_sdc $root/flow/constraints/wsf_tile.flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal M2-$::env(TILE_MAX_LAYER) -clock M4-$::env(TILE_MAX_LAYER)
set_global_routing_layer_adjustment M2-$::env(TILE_MAX_LAYER) 0.25
set stage_dir [file dirname $::env(TILE_OUTPUT)]
file delete $stage_dir/congestion.rpt $stage_dir/congestion_repair_design.rpt $stage_dir/congestion_repair_timing.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -congestion_iterations 10 -verbose

# Overflow from the router's own count of the congested edges
set overflow 0
foreach name {congestion congestion_repair_design congestion_repair_timing} {
  set path $stage_dir/$name.rpt
  if {[file exists $path] && [file size $path]} {
    set report [open $path]
    set overflow [expr {max($overflow, [regexp -all -line {^violation} [read $report]])}]
    close $report
  }
}

# Repair on global-route parasitics
# Each repair is followed by a legalization, and only the nets that it moved are routed again.
estimate_parasitics -global_routing
tile_report_timing groute_before_repair
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 18 -max_buffer_percent 10
global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
tile_report_timing groute
tile_report_cells groute
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
puts "\[INFO TILE-13\] groute: $overflow congested edges"
write_db $::env(TILE_OUTPUT)

# Congestion map over the placed cells
set ::env(QT_QPA_PLATFORM) offscreen
set pictures [file join [file dirname $stage_dir] pictures]
file mkdir $pictures
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} $pictures/7_groute.png

# A detailed route starts only from a clean global route with setup near closure.
set setup [worst_slack -max -corner slow]
if {$overflow} { error "global route overflows on $overflow edges" }
if {$setup < -30.0} { error "setup WNS [format %.1f $setup] ps at global route is worse than -30 ps" }
