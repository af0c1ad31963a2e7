# Metal-only ECO, first step: the mapper's connection changes on the routed base, the changed nets'
# wires taken up. No cell is placed, moved or removed.

source $::env(ECO_ROOT)/$::env(ECO_LOAD)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set output $::env(ECO_OUTPUT)

source $::env(ECO_ROOT)/flow/eco/names.tcl
eco_index

proc eco_net {name} {
  global eco_names
  dict set eco_names [list Net $name] [odb::dbNet_create [ord::get_db_block] $name]
}

# A spare's cell and tie net are dont_touch, which the database enforces on every connection, so
# dont_touch is cleared for the edit and set again after it.
set held_dont_touch {}
proc eco_release {object} {
  global held_dont_touch
  if {[$object isDoNotTouch]} {
    lappend held_dont_touch $object
    $object setDoNotTouch 0
  }
}

proc eco_connect {inst pin net} {
  set cell [eco_find Inst $inst]
  eco_release $cell
  set iterm [$cell findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_release $old
    $iterm disconnect
  }
  set target [eco_find Net $net]
  eco_release $target
  $iterm connect $target
}

proc eco_disconnect {inst pin} {
  set cell [eco_find Inst $inst]
  eco_release $cell
  set iterm [$cell findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_release $old
    $iterm disconnect
  }
}

# Cells before the change, to prove that none moved
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Each net's pins before the change: a net of the base that only gains pins keeps its wires, and
# only a branch to its new pins is routed (flow/eco/route.py)
proc eco_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [eco_pins $net] }

source $::env(ECO_CHANGES)
foreach name $eco_cells {
  set inst [eco_find Inst $name]
  puts "\[INFO ECO-3\] spare [$inst getName] ([[$inst getMaster] getName]) taken into use"
}

set nets {}
set branches 0
foreach name $eco_nets {
  set net [eco_find Net $name]
  lappend nets $net
  if {[$net getWire] eq "NULL"} continue
  set before [expr {[dict exists $pins_before [$net getName]] ? [dict get $pins_before [$net getName]] : {}}]
  set now [eco_pins $net]
  set lost 0
  foreach pin $before { if {$pin ni $now} { incr lost } }
  if {[llength $before] && !$lost && [llength $now] > [llength $before]} {
    incr branches
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
puts "\[INFO ECO-3\] $branches nets only gain pins and keep their wires"
puts "\[INFO ECO-3\] [llength $nets] nets to route: [join [lmap net $nets { $net getName }] {, }]"

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} { incr moved }
}
if {$moved || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "$moved cells changed or moved, and [expr {[llength [$block getInsts]] - [dict size $cells_before]}] added"
}

# Spares taken into use keep dont_touch, as the unused ones do, and so do the tie nets
foreach object $held_dont_touch { $object setDoNotTouch 1 }
write_db $output
write_def [file rootname $output].def
