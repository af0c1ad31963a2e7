# Setup slack at SS, mode func, of the cells that each listed spare change touches

proc fail {message} {
  puts "FAIL change slack: $message"
  exit 1
}

foreach name {TILE_ROOT FLOW_HOME CHECK_LEVEL SLACK_ODB SLACK_SPEF SPARE_REACH} {
  if {![info exists ::env($name)]} { fail "missing $name" }
}
set root $::env(TILE_ROOT)
set level $::env(CHECK_LEVEL)
if {$level ni {tile fabric}} { fail "unknown level $level" }
foreach path [list $::env(SLACK_ODB) $::env(SLACK_SPEF)] {
  if {![file exists $path]} { fail "missing $path" }
}
source $root/flow/common/spares.tcl
source $root/flow/common/spare_check.tcl

# Libraries at SS
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
if {$level eq "tile"} {
  read_lef $root/views/wsf_monitor.lef
  read_liberty $root/views/wsf_monitor_ss.lib
} else {
  if {![info exists ::env(SLACK_TILE_LEF)] || ![info exists ::env(SLACK_TILE_LIB)]} { fail "missing SLACK_TILE_LEF or SLACK_TILE_LIB" }
  read_lef $::env(SLACK_TILE_LEF)
  read_liberty $::env(SLACK_TILE_LIB)
}

read_db $::env(SLACK_ODB)
read_sdc $root/flow/constraints/wsf_$level.func.sdc
# The sign-off's extraction names its hierarchy divider in the header, and names that hold a
# slash miss their parasitics unless the reader uses it.
set divider /
set spef [open $::env(SLACK_SPEF)]
for {set count 0} {$count < 40 && [gets $spef line] >= 0} {incr count} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} { sta::set_path_divider $divider; break }
}
close $spef
read_spef $::env(SLACK_SPEF)
set block [ord::get_db_block]

set changes_path [expr {[info exists ::env(CHECK_SPARE_CHANGES)] ? $::env(CHECK_SPARE_CHANGES) : "$root/flow/common/spare_changes.txt"}]
if {[catch {spare_read_changes $changes_path $level} changes]} { fail $changes }
if {![llength $changes]} { fail "no listed change of wsf_$level in $changes_path" }

# Worst slack over each copy's anchor cells at the pin that the changes file names, or over their
# signal pins without clock and scan pins
# A gate level is taken as 20 ps and a micron of detour as 1 ps, out and back at full reach.
set reach $::env(SPARE_REACH)
set names {}
foreach inst [$block getInsts] {
  lappend names [list [string map {\\ {}} [$inst getName]] $inst]
}
set short 0
puts [format "%-4s %-24s %6s %10s %10s %10s" id unit copies "slack ps" "change ps" "margin ps"]
foreach change $changes {
  set worst ""
  foreach copy [dict get $change numbers] {
    set prefixes [lmap prefix [dict get $change anchor] { string map [list % $copy] $prefix }]
    set found 0
    foreach pair $names {
      lassign $pair name inst
      set match ""
      foreach prefix $prefixes {
        lassign [split $prefix :] start side
        if {[string first $start $name] == 0} { set match [list $side]; break }
      }
      if {$match eq ""} continue
      incr found
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in {CLK SE SI}} continue
        if {[lindex $match 0] ne "" && $pin_name ne [lindex $match 0]} continue
        set pin [get_pins -quiet "[$inst getName]$divider$pin_name"]
        if {![llength $pin]} { fail "no timing pin for [$inst getName]/$pin_name" }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
    }
    if {!$found} { fail "[dict get $change id]: no cell matches [join $prefixes ,]" }
  }
  if {$worst eq ""} { fail "[dict get $change id]: no timed pin" }
  set delay [expr {[dict get $change levels] * 20 + 2 * $reach}]
  set margin [expr {$worst - $delay}]
  if {$margin < 0} { incr short }
  puts [format "%-4s %-24s %6d %10.1f %10.0f %10.1f" [dict get $change id] [dict get $change unit] \
    [llength [dict get $change numbers]] $worst $delay $margin]
}
puts "wsf_$level: $short of [llength $changes] listed changes have less setup slack than their gates and a detour at $reach um  from $::env(SLACK_ODB)"
