# Flat timing of wsf_fabric with its eight tiles read as netlists, one mode and corner a session

proc fail {message} {
  puts "FAIL flat-timing $::env(FLAT_MODE) $::env(FLAT_CORNER): $message"
  exit 1
}

proc need {path} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} { fail "missing $path" }
  return $path
}

set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set reports $env(FLAT_REPORTS)
set tiles {0 1 2 3 4 5 6 7}
set libs [lmap lib $env(FLAT_LIBS) { need $lib }]
if {![llength $libs]} { fail "missing the kit's Liberty files for $corner" }
set monitor_lib [need $env(FLAT_MONITOR_LIB)]
set tile_netlist [need $env(FLAT_TILE_NETLIST)]
set fabric_netlist [need $env(FLAT_FABRIC_NETLIST)]
set tile_spef [need $env(FLAT_TILE_SPEF)]
set fabric_spef [need $env(FLAT_FABRIC_SPEF)]
set sdc [need $env(FLAT_SDC)]
file mkdir $reports

# Kit cells and the monitor by Liberty, the tiles by their netlist
suppress_msg 1212
foreach lib $libs { read_liberty $lib }
read_liberty $monitor_lib
read_verilog $tile_netlist
read_verilog $fabric_netlist
set link_make_black_boxes 0
if {[catch { link_design wsf_fabric } message]} { fail "link: $message" }
foreach tile $tiles {
  set cell [get_cells -quiet u_tile$tile]
  if {![llength $cell]} { fail "missing instance u_tile$tile" }
  if {[get_property $cell ref_name] ne "wsf_tile" || [get_property $cell is_hierarchical] ne "1"} {
    fail "u_tile$tile is not linked to the wsf_tile netlist"
  }
}

# Parasitics, the tile's once for each copy
# The SPEF divides with '|' and leaves the slash of a flat name such as u_stop0/_0071_ unescaped. Keep sta's
# divider at '/': read_spef then fails to find the instance u_stop0 and retries the name with the slash
# escaped, as read_verilog stored it. Under '|' the name holds no divider, so it is looked up as it stands
# and matches nothing.
proc read_parasitics {spef args} {
  if {[catch { read_spef {*}$args $spef } message]} { fail "read_spef $args $spef: $message" }
}
read_parasitics $fabric_spef
foreach tile $tiles { read_parasitics $tile_spef -path u_tile$tile }

# Constraints of the fabric's sign-off mode, with the tree built
set ::clock_tree_built 1
if {[catch { source $sdc } message]} { fail "$sdc: $message" }

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC must carry the 5% derates. write_sdc joins the cell and net derates when they are equal.
write_sdc -no_timestamp $reports/constraints.sdc
set stream [open $reports/constraints.sdc]
set written [read $stream]
close $stream
foreach {side factor} {early 0.95 late 1.05} {
  foreach kind {cell_delay net_delay} {
    set found 0
    foreach line [regexp -all -inline -line {^set_timing_derate .*$} $written] {
      if {[lsearch -exact $line -$side] < 0 || [lsearch -exact $line -data] >= 0 || [lsearch -exact $line -clock] >= 0} continue
      if {[lsearch -glob $line -*_delay] >= 0 && [lsearch -exact $line -$kind] < 0} continue
      if {[string is double -strict [lindex $line end]] && abs([lindex $line end] - $factor) < 1e-6} { set found 1 }
    }
    if {!$found} { fail "$sdc sets no $side $kind derate of $factor" }
  }
}

# Every loaded net annotated. A driver with no load (a tree's dummy load, an unread output) has no parasitics.
proc loaded {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { $edges finish; return 1 }
    }
    $edges finish
  }
  return 0
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set stream [open $reports/unannotated.txt w]
puts $stream $annotation
close $stream
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
  fail "unread report_parasitic_annotation; see $reports/unannotated.txt"
}
set unannotated {}
foreach name [split [string trim $listed] \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {![llength $pin]} { fail "unread pin [string trim $name] in report_parasitic_annotation" }
  if {[loaded $pin]} { lappend unannotated [get_full_name $pin] }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets without parasitics, first [lrange $unannotated 0 2]; see $reports/unannotated.txt"
}
if {$partial} { fail "$partial nets partially annotated; see $reports/unannotated.txt" }
puts "parasitics: every loaded net annotated ([expr {$count - [llength $unannotated]}] drivers without a load left out)"

# Worst slack over all paths, then over those crossing a tile boundary, tile by tile
set failed {}
foreach check {setup hold} side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {![string is double -strict $worst] || abs($worst) > 1e9} { fail "no constrained $check path" }
  set violations [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins} \
    -digits 1 > $reports/$check.rpt
  puts [format "%s %s %s: worst %.1f ps, %d violating endpoints" $mode $corner $check $worst $violations]
  # A later search frees the paths that find_timing_paths returned, so each is read at once
  set crossing {}
  foreach tile $tiles {
    set boundary [get_pins u_tile$tile/* -filter "name != clk"]
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { fail "no $check path crosses the boundary of u_tile$tile" }
    foreach path $paths {
      lappend crossing [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay $side -through $boundary -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > $reports/${check}_crossing_u_tile$tile.rpt
  }
  set ranked [lsort -real -index 0 [lsort -unique $crossing]]
  puts [format "%s %s %s crossing a tile boundary: worst %.1f ps" $mode $corner $check [lindex $ranked 0 0]]
  foreach path [lrange $ranked 0 4] {
    puts [format "  %8.1f ps  %s -> %s" {*}$path]
  }
  if {$worst < 0} { lappend failed [format "%s slack %.1f ps (%d endpoints); see %s" $check $worst $violations $reports/$check.rpt] }
}
# scan_en to every SE pin of both levels, scan flops and clock gates, in shift
if {$mode eq "shift"} {
  set se_pins [get_pins -hierarchical -quiet -filter "direction == input && lib_pin_name == SE" *]
  if {![llength $se_pins]} { fail "no SE pin found" }
  foreach check {setup hold} side {max min} {
    set reached {}
    set worst ""
    foreach path [find_timing_paths -from [get_ports scan_en] -to $se_pins -path_delay $side \
                    -group_path_count [expr {[llength $se_pins] + 1}] -endpoint_path_count 1] {
      set slack [get_property $path slack]
      lappend reached [get_full_name [get_property $path endpoint]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set reached [llength [lsort -unique $reached]]
    puts [format "%s %s scan_en to SE %s: %d of %d pins timed, worst %.1f ps" $mode $corner $check $reached [llength $se_pins] \
      [expr {$worst eq "" ? 0 : $worst}]]
    if {$reached != [llength $se_pins]} { lappend failed "scan_en reaches [expr {[llength $se_pins] - $reached}] SE pins untimed ($check)" }
    if {$worst ne "" && $worst < 0} { lappend failed [format "scan_en to SE %s slack %.1f ps" $check $worst] }
  }
}
if {[llength $failed]} { fail [join $failed "; "] }
puts "PASS flat-timing $mode $corner"
