# Share of a level's pins that its SAIF annotates, as OpenSTA reads it

proc fail {message} {
  puts "FAIL annotation $::env(POWER_LEVEL): $message"
  exit 1
}

proc need {path} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} { fail "missing $path" }
  return $path
}

set level $env(POWER_LEVEL)
set libs [lmap lib $env(POWER_LIBS) { need $lib }]
if {![llength $libs]} { fail "missing the kit's Liberty files" }
set netlists [lmap netlist $env(POWER_NETLISTS) { need $netlist }]
set sdc [need $env(POWER_SDC)]
set saif [need $env(POWER_SAIF)]

# Kit cells and the monitor by Liberty, a hardened block by its netlist
suppress_msg 1212 198
foreach lib $libs { read_liberty $lib }
read_liberty [need $env(POWER_MONITOR_LIB)]
foreach netlist $netlists { read_verilog $netlist }
if {[catch { link_design $level } message]} { fail "link: $message" }
set ::clock_tree_built 1
if {[catch { source $sdc } message]} { fail "$sdc: $message" }

if {[catch { read_saif -scope $env(POWER_SCOPE) $saif } message]} { fail "read_saif: $message" }
with_output_to_variable report { report_activity_annotation }
puts -nonewline $report

set annotated 0
set left -1
foreach line [split $report "\n"] {
  if {[regexp {^saif\s+(\d+)$} [string trim $line] -> count]} {
    set annotated $count
  } elseif {[regexp {^unannotated\s+(\d+)$} [string trim $line] -> count]} {
    set left $count
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line of report_activity_annotation: $line"
  }
}
if {$left < 0} { fail "report_activity_annotation gave no unannotated count" }
if {$annotated == 0} { fail "read_saif annotated no pin from $saif" }
set share [expr {100.0 * $annotated / ($annotated + $left)}]
puts [format "annotated %s: %d of %d pins (%.2f%%) from %s" $level $annotated [expr {$annotated + $left}] $share $saif]
