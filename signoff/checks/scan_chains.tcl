# Scan chains traced in the database, and the netlist for the shift simulation
#
# Reads CHECK_ODB, writes CHECK_NETLIST and CHECK_CHAINS (a line "chain N length L invert P" per chain).
# A fabric chain that enters a tile adds that tile chain's length and inversion from CHECK_TILE_CHAINS.

proc fail {message} {
  puts "FAIL scan: $message"
  exit 1
}

foreach name {CHECK_ODB CHECK_NETLIST CHECK_CHAINS} {
  if {![info exists ::env($name)]} { fail "missing $name" }
}
if {![file exists $::env(CHECK_ODB)]} { fail "missing $::env(CHECK_ODB)" }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Tile chains, for a fabric
set tile_chains {}
if {[info exists ::env(CHECK_TILE_CHAINS)]} {
  if {![file exists $::env(CHECK_TILE_CHAINS)]} { fail "missing $::env(CHECK_TILE_CHAINS)" }
  set handle [open $::env(CHECK_TILE_CHAINS)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) length (\d+) invert (\d)$} $line -> chain length invert]} {
      dict set tile_chains $chain [list $length $invert]
    }
  }
  close $handle
}

# Next stage of a chain after a net, through buffers and inverters: a scan flop's SI, a tile's
# scan_in pin or a scan_out port. Returns {kind object inversion}. Hold repair on the shift paths
# strings up to a few dozen buffers, so the search goes 64 cells deep.
proc next_stage {net} {
  set found {}
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set later {}
    foreach entry $front {
      lassign $entry net invert
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $invert] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop $inst $invert]
        } elseif {$master eq "wsf_tile" && [string match scan_in* $pin]} {
          lappend found [list tile $iterm $invert]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend later [list [[$inst findITerm Y] getNet] $invert]
        } elseif {[string match INV* $master]} {
          lappend later [list [[$inst findITerm Y] getNet] [expr {!$invert}]]
        }
      }
    }
    set front [lsearch -all -inline -not -index 0 $later NULL]
  }
  return $found
}

set ports [lsearch -all -inline [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]
set stitched {}
set limit [llength [$block getInsts]]
set report {}
foreach port [lsort -dictionary $ports] {
  regexp {\[(\d+)\]} $port -> chain
  set net [[$block findBTerm $port] getNet]
  set length 0
  set invert 0
  set steps 0
  while 1 {
    set found [next_stage $net]
    if {[llength $found] != 1} { fail "chain $chain: [llength $found] successors after net [$net getName] ($length flops in)" }
    lassign [lindex $found 0] kind object inversion
    set invert [expr {$invert ^ $inversion}]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends at [$object getName]" }
      break
    } elseif {$kind eq "flop"} {
      incr length
      dict set stitched [$object getName] 1
      set invert [expr {!$invert}]
      set net [[$object findITerm QN] getNet]
    } else {
      set tile [[$object getInst] getName]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> tile_chain
      if {![dict exists $tile_chains $tile_chain]} { fail "chain $chain enters $tile, no length for tile chain $tile_chain" }
      if {!([regexp {u_tile(\d+)} $tile -> number] && 4 * $number + $tile_chain == $chain)} {
        fail "chain $chain enters $tile chain $tile_chain"
      }
      lassign [dict get $tile_chains $tile_chain] tile_length tile_invert
      incr length $tile_length
      set invert [expr {$invert ^ $tile_invert}]
      set net [[[$object getInst] findITerm "scan_out\[$tile_chain\]"] getNet]
    }
    if {$net eq "NULL"} { fail "chain $chain: open after $length flops" }
    if {[incr steps] > $limit} { fail "chain $chain loops" }
  }
  lappend report "chain $chain length $length invert $invert"
  puts "chain $chain: $length flops, inversion $invert"
}
if {![llength $report]} { fail "no scan_in ports in $::env(CHECK_ODB)" }

# Every scan flop, the spares included, lies on a chain
set flops [lmap inst [$block getInsts] { if {![string match SDFH* [[$inst getMaster] getName]]} continue; $inst getName }]
set unstitched [lmap name $flops { if {[dict exists $stitched $name]} continue; set name }]
set spares [llength [lsearch -all $flops spare_*]]
puts "flops: [llength $flops], [llength $unstitched] on no chain, $spares spares"
if {[llength $unstitched]} { fail "[llength $unstitched] scan flops on no chain, first [lindex $unstitched 0]" }

set handle [open $::env(CHECK_CHAINS) w]
puts $handle [join $report "\n"]
close $handle

# Physical-only cells have no model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
