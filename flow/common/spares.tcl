# Spare cell clusters, shared by the tile and fabric placement stages and by the checks
#
# A cluster is one tie-low cell and the cells named in a list of masters without their Vt suffix
# (INVx1 NAND2x1 ...). Instances are named spare_<kind>_<n>, the kind being the master's name in
# lower case without an x1 drive, and n counting that kind over the level in site order.

proc spare_kind {master_name} {
  regsub {_ASAP7_75t_\w+$} $master_name {} base
  return [string tolower [regsub {x1$} $base {}]]
}

# Area of one cluster, tie included, in um2
proc spare_cluster_area {db cells vt} {
  set area 0.0
  foreach name [concat TIELOx1 $cells] {
    set master [$db findMaster ${name}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "no master ${name}_ASAP7_75t_$vt" }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# Sites of a regular grid over a box, one in the centre of each square of at most pitch um
proc spare_grid_sites {box pitch dbu} {
  lassign $box x1 y1 x2 y2
  set columns [expr {int(ceil(($x2 - $x1) / double($pitch * $dbu) - 1e-6))}]
  set rows [expr {int(ceil(($y2 - $y1) / double($pitch * $dbu) - 1e-6))}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend sites [list [expr {round($x1 + ($column + 0.5) * ($x2 - $x1) / double($columns))}] \
        [expr {round($y1 + ($row + 0.5) * ($y2 - $y1) / double($rows))}]]
    }
  }
  return $sites
}

# Sites along a channel's centre line, at most pitch um apart
proc spare_channel_sites {box pitch dbu} {
  lassign $box x1 y1 x2 y2
  set sites {}
  if {$y2 - $y1 >= $x2 - $x1} {
    set count [expr {int(ceil(($y2 - $y1) / double($pitch * $dbu) - 1e-6))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend sites [list [expr {($x1 + $x2) / 2}] [expr {round($y1 + ($index + 0.5) * ($y2 - $y1) / double($count))}]]
    }
  } else {
    set count [expr {int(ceil(($x2 - $x1) / double($pitch * $dbu) - 1e-6))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend sites [list [expr {round($x1 + ($index + 0.5) * ($x2 - $x1) / double($count))}] [expr {($y1 + $y2) / 2}]]
    }
  }
  return $sites
}

# One cluster, centred on (x, y) in two rows for legalization to settle
# Gate inputs and the flop's D go to the tie cell. The flop takes the level's flop clock and scan
# enable, and its SI and QN are left to the scan stitching. Gates, tie and tie net are dont_touch,
# so that no repair sizes, buffers or removes them. The flop stays free, since the tree builder
# stops on a dont_touch sink.
proc spare_cluster {x y cells vt clock_net scan_enable_net} {
  global spare_numbers
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters [lmap name [concat TIELOx1 $cells] { $db findMaster ${name}_ASAP7_75t_$vt }]
  set width 0
  foreach master $masters { incr width [$master getWidth] }
  set height [[lindex $masters 0] getHeight]
  set row_y [list [expr {$y}] [expr {$y - $height}]]

  set created {}
  set left [expr {$x - $width / 4}]
  set row 0
  foreach master $masters {
    set kind [spare_kind [$master getName]]
    set number [expr {[dict exists $spare_numbers $kind] ? [dict get $spare_numbers $kind] : 0}]
    dict set spare_numbers $kind [expr {$number + 1}]
    set inst [odb::dbInst_create $block $master spare_${kind}_$number]
    if {$row == 0 && $left + [$master getWidth] > $x + $width / 4} {
      set row 1
      set left [expr {$x - $width / 4}]
    }
    $inst setLocation $left [lindex $row_y $row]
    $inst setPlacementStatus PLACED
    set left [expr {$left + [$master getWidth]}]
    lappend created $inst
  }

  # A site inside a placement fence keeps its cluster in the fence's group, or legalization moves
  # it out of the fence.
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      foreach inst $created { $group addInst $inst }
    }
  }

  # Supplies by hand, since global_connect in later stages leaves the pins of a dont_touch cell open
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      foreach net [$block getNets] {
        if {[$net getSigType] eq $type} { $iterm connect $net; break }
      }
    }
  }

  set tie [lindex $created 0]
  set tie_net [odb::dbNet_create $block [$tie getName]_net]
  [$tie findITerm L] connect $tie_net
  foreach inst [lrange $created 1 end] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable_net }
        SI { }
        default { $iterm connect $tie_net }
      }
    }
    if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  return $created
}

# Every cluster of a level
proc spare_clusters {sites cells vt clock_net scan_enable_net} {
  global spare_numbers
  set spare_numbers {}
  set created {}
  foreach site $sites {
    lassign $site x y
    lappend created {*}[spare_cluster $x $y $cells $vt $clock_net $scan_enable_net]
  }
  return $created
}

proc spare_instances {block} {
  return [lmap inst [$block getInsts] { if {![string match spare_* [$inst getName]]} continue; set inst }]
}

# Spares stay where legalization put them
proc spare_fix {block} {
  foreach inst [spare_instances $block] { $inst setPlacementStatus FIRM }
}

# Channels of the fabric: every gap between tile columns, the edge strips included, over the core's
# height, and the gaps between tile rows over each column's width. The north and south margins
# between the tile rows and the die edge are left out.
proc spare_channel_boxes {block} {
  set core [$block getCoreArea]
  set columns {}
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    lappend rows [list [$box yMin] [$box yMax]]
  }
  set merged {}
  foreach spans [list $columns $rows] {
    set union {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {[llength $union] && $low <= [lindex $union end 1]} {
        lset union end 1 [expr {max($high, [lindex $union end 1])}]
      } else {
        lappend union [list $low $high]
      }
    }
    lappend merged $union
  }
  lassign $merged columns rows

  set boxes {}
  set edges [concat [list [list {} [$core xMin]]] $columns [list [list [$core xMax] {}]]]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set low [lindex $edges [expr {$index - 1}] end]
    set high [lindex $edges $index 0]
    lappend boxes [list $low [$core yMin] $high [$core yMax]]
  }
  for {set index 1} {$index < [llength $rows]} {incr index} {
    set low [lindex $rows [expr {$index - 1}] 1]
    set high [lindex $rows $index 0]
    foreach column $columns {
      lappend boxes [list [lindex $column 0] $low [lindex $column 1] $high]
    }
  }
  return $boxes
}
