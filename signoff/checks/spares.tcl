# Spare cells of one level against the plan: clusters, ties, clocks, scan and reach

proc fail {message} {
  puts "FAIL spares: $message"
  exit 1
}

foreach name {TILE_ROOT CHECK_LEVEL CHECK_ODB} {
  if {![info exists ::env($name)]} { fail "missing $name" }
}
if {![file exists $::env(CHECK_ODB)]} { fail "missing $::env(CHECK_ODB)" }
set level $::env(CHECK_LEVEL)
if {$level ni {tile fabric}} { fail "unknown level $level" }
set prefix [string toupper $level]
foreach name {SPARE_CELLS SPARE_VT SPARE_PITCH SPARE_REACH} {
  if {![info exists ::env(${prefix}_$name)] || $::env(${prefix}_$name) eq ""} { fail "missing ${prefix}_$name" }
}

source $::env(TILE_ROOT)/flow/common/spares.tcl
source $::env(TILE_ROOT)/flow/common/spare_check.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Sites and the area they serve
if {$level eq "tile"} {
  set covered [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  set sites [spare_grid_sites [lindex $covered 0] $::env(TILE_SPARE_PITCH) $dbu]
} else {
  set covered [spare_channel_boxes $block]
  if {![llength $covered]} { fail "no channels between tiles in $::env(CHECK_ODB)" }
  set sites {}
  foreach box $covered { lappend sites {*}[spare_channel_sites $box $::env(FABRIC_SPARE_PITCH) $dbu] }
}

set problems [spare_verify $block $sites $::env(${prefix}_SPARE_CELLS) $::env(${prefix}_SPARE_VT) $covered $::env(${prefix}_SPARE_REACH)]
foreach problem [lrange $problems 0 19] { puts "FAIL spares: $problem" }
puts [format "wsf_%s: %d clusters, %d cells, %.1f um2 (%.2f%% of cell area), every point within %.1f um of a cluster (limit %s), cells up to %.1f um from their sites  from %s" \
  $level [dict get $spare_figures sites] [dict get $spare_figures cells] [dict get $spare_figures area] [dict get $spare_figures share] \
  [dict get $spare_figures reach] $::env(${prefix}_SPARE_REACH) [dict get $spare_figures offset] $::env(CHECK_ODB)]
if {[llength $problems]} { fail "[llength $problems] problems" }
puts "PASS spares: wsf_$level"
