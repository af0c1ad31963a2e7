# Spare cells of a level held to the plan, for the floorplan check and the spare check

# Spares of a level against its plan: each site's cluster complete, named in order, its centre
# held within drift um of its site, on the supplies, inputs on its own tie, gate outputs open,
# flops clocked, on scan_en and stitched, and every point of the covered boxes within reach um
# (along x and y) of the farthest cell of some cluster.
# Returns the problems found; the figures go to spare_figures.
proc spare_verify {block sites cells vt covered reach {drift 2.0}} {
  global spare_figures
  set dbu [$block getDbUnitsPerMicron]
  set problems {}
  set per_site {}
  foreach name $cells { dict incr per_site [spare_kind ${name}_ASAP7_75t_$vt] }
  set expected_masters {}
  foreach name $cells { dict set expected_masters [spare_kind ${name}_ASAP7_75t_$vt] ${name}_ASAP7_75t_$vt }

  # Clusters beyond the plan's sites
  # A level may add clusters numbered after its sites (the fabric's at the distributor). Each is
  # held to the same rules, with its own centre for its site.
  set planned [llength $sites]
  for {set index $planned} {[$block findInst spare_tielo_$index] ne "NULL"} {incr index} {
    set names [list spare_tielo_$index]
    dict for {kind count} $per_site {
      for {set copy 0} {$copy < $count} {incr copy} { lappend names spare_${kind}_[expr {$index * $count + $copy}] }
    }
    set points {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend sites [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  }

  # Clusters, site by site
  set extents {}
  set worst_offset 0
  set worst_drift 0
  set site_index 0
  foreach site $sites {
    lassign $site site_x site_y
    set tie [$block findInst spare_tielo_$site_index]
    if {$tie eq "NULL"} {
      lappend problems "site $site_index has no spare_tielo_$site_index"
      incr site_index
      continue
    }
    set tie_net [[$tie findITerm L] getNet]
    set members [list $tie]
    dict for {kind count} $per_site {
      for {set copy 0} {$copy < $count} {incr copy} {
        set name spare_${kind}_[expr {$site_index * $count + $copy}]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend problems "site $site_index has no $name"; continue }
        if {[[$inst getMaster] getName] ne [dict get $expected_masters $kind]} {
          lappend problems "$name is a [[$inst getMaster] getName]"
        }
        lappend members $inst
      }
    }
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      set name [$inst getName]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sum_x $x
      incr sum_y $y
      set offset [expr {abs($x - $site_x) + abs($y - $site_y)}]
      set worst_offset [expr {max($worst_offset, $offset)}]
      if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { lappend problems "$name is [$inst getPlacementStatus], not held" }
      set flop [string match SDF* [[$inst getMaster] getName]]
      if {$flop == [$inst isDoNotTouch]} { lappend problems "$name has dont_touch [$inst isDoNotTouch]" }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend problems "$name/[[$iterm getMTerm] getName] is on no [string tolower [$iterm getSigType]] net"
          }
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT"} {
          if {$inst eq $tie} {
            if {$net eq "NULL"} { lappend problems "$name/L drives nothing" }
          } elseif {$flop} {
            if {$net eq "NULL"} { lappend problems "$name/QN is open, not stitched" }
          } elseif {$net ne "NULL"} {
            lappend problems "$name/$pin drives [$net getName]"
          }
          continue
        }
        if {$net eq "NULL"} { lappend problems "$name/$pin is open"; continue }
        switch $pin {
          CLK { if {![spare_reaches_port $net clk]} { lappend problems "$name/CLK is not on the clock" } }
          SE { if {![spare_reaches_port $net scan_en]} { lappend problems "$name/SE is not on scan_en" } }
          SI { }
          default { if {$net ne $tie_net} { lappend problems "$name/$pin is on [$net getName], not its tie" } }
        }
      }
    }
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        if {[lsearch -exact $members [$iterm getInst]] < 0} {
          lappend problems "[$tie_net getName] reaches [[$iterm getInst] getName], outside its cluster"
        }
      }
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set cluster_drift [expr {abs($centre_x - $site_x) + abs($centre_y - $site_y)}]
    set worst_drift [expr {max($worst_drift, $cluster_drift)}]
    if {$cluster_drift > $drift * $dbu} {
      lappend problems [format "cluster %d lies %.1f um from its site, over %.1f um" $site_index [expr {$cluster_drift / double($dbu)}] $drift]
    }
    lappend extents [spare_extent $members]
    incr site_index
  }
  set extra [expr {[llength [spare_instances $block]] - $site_index * (1 + [llength $cells])}]
  if {$extra} { lappend problems "$extra spare instances beyond the plan's" }

  # Reach, on a 1 um raster of the covered boxes, to each cluster's farthest cell
  set worst 0
  set worst_point {}
  set step $dbu
  foreach box $covered {
    lassign $box x1 y1 x2 y2
    for {set x $x1} {$x <= $x2} {incr x $step} {
      for {set y $y1} {$y <= $y2} {incr y $step} {
        set nearest ""
        foreach extent $extents {
          set distance [spare_farthest $extent $x $y]
          if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest ne "" && $nearest > $worst} {
          set worst $nearest
          set worst_point [list $x $y]
        }
      }
    }
  }
  if {![llength $extents]} {
    lappend problems "no cluster to measure the reach from"
    set worst [expr {1e9 * $dbu}]
  } elseif {$worst > $reach * $dbu} {
    lappend problems [format "a point at (%.1f, %.1f) lies %.1f um from the nearest cluster, over %.1f um" \
      [expr {[lindex $worst_point 0] / double($dbu)}] [expr {[lindex $worst_point 1] / double($dbu)}] [expr {$worst / double($dbu)}] $reach]
  }

  # Area against the level's own cells
  set spare_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $size}]
    if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $size}] }
  }
  set spare_figures [list sites [llength $sites] added [expr {[llength $sites] - $planned}] cells [llength [spare_instances $block]] area $spare_area \
    share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] reach [expr {$worst / double($dbu)}] \
    offset [expr {$worst_offset / double($dbu)}] drift [expr {$worst_drift / double($dbu)}]]
  return $problems
}

# Extremes of x + y and x - y over a set of cells, from which the Manhattan distance of a point
# to the farthest of them follows without visiting each cell
proc spare_extent {insts} {
  set extent {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    if {![llength $extent]} {
      set extent [list $sum $sum $difference $difference]
      continue
    }
    lassign $extent sum_low sum_high difference_low difference_high
    set extent [list [expr {min($sum_low, $sum)}] [expr {max($sum_high, $sum)}] \
      [expr {min($difference_low, $difference)}] [expr {max($difference_high, $difference)}]]
  }
  return $extent
}

proc spare_farthest {extent x y} {
  lassign $extent sum_low sum_high difference_low difference_high
  set sum [expr {$x + $y}]
  set difference [expr {$x - $y}]
  return [expr {max($sum - $sum_low, $sum_high - $sum, $difference - $difference_low, $difference_high - $difference)}]
}

# Whether a net reaches a port backwards through buffers and inverters, clock ones included
proc spare_reaches_port {net port} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Listed changes, as dicts, from the changes file for one level
proc spare_read_changes {path level} {
  set changes {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] < 7} { close $file; error "$path line $number: too few fields" }
    lassign $line id change_level unit copies anchor gate_levels
    if {$change_level ni {tile fabric}} { close $file; error "$path line $number: unknown level $change_level" }
    if {![string is integer -strict $gate_levels]} { close $file; error "$path line $number: gate levels $gate_levels" }
    if {$change_level ne $level} continue
    if {$copies eq "-"} {
      set numbers {{}}
    } elseif {[regexp {^(\d+)-(\d+)$} $copies -> first last]} {
      set numbers {}
      for {set copy $first} {$copy <= $last} {incr copy} { lappend numbers $copy }
    } elseif {[string is integer -strict $copies]} {
      set numbers [list $copies]
    } else {
      close $file
      error "$path line $number: copies $copies"
    }
    set demand {}
    foreach name [lrange $line 6 end] { dict incr demand [spare_kind ${name}_ASAP7_75t_L] }
    lappend changes [dict create id $id unit $unit numbers $numbers anchor [split $anchor ,] levels $gate_levels \
      demand $demand cells [lrange $line 6 end]]
  }
  close $file
  return $changes
}

# Clusters as found in the database: each tie cell and the spares whose inputs are still on its net.
# A spare that a change has taken leaves its tie, so it no longer counts.
proc spare_found_clusters {block} {
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_tielo_(\d+)$} [$inst getName] -> index]} continue
    set tie_net [[$inst findITerm L] getNet]
    set members [list $inst]
    set free {}
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        set member [$iterm getInst]
        if {$member eq $inst || [lsearch -exact $members $member] >= 0} continue
        lappend members $member
        dict incr free [spare_kind [[$member getMaster] getName]]
      }
    }
    dict set clusters $index [dict create extent [spare_extent $members] free $free]
  }
  return $clusters
}

# The free cells of a cluster after one copy's demand, or NONE. Buffers go last, so that a BUFx4
# can make up for a missing BUFx2 after the demand for BUFx4 itself.
proc spare_take {free demand} {
  foreach kind [lsort -command {apply {{a b} {expr {($a eq "bufx2") - ($b eq "bufx2")}}}} [dict keys $demand]] {
    set count [dict get $demand $kind]
    set have [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]
    if {$kind eq "bufx2" && $have < $count} {
      set large [expr {[dict exists $free bufx4] ? [dict get $free bufx4] : 0}]
      if {$have + $large < $count} { return NONE }
      dict set free bufx2 0
      dict set free bufx4 [expr {$large - ($count - $have)}]
      continue
    }
    if {$have < $count} { return NONE }
    dict set free $kind [expr {$have - $count}]
  }
  return $free
}

# Copies to clusters, each copy from one cluster within its reach, by search over the copies with
# the fewest candidates first. Returns copy-cluster pairs, or NONE.
proc spare_assign {order candidates free demand} {
  if {![llength $order]} { return {} }
  set copy [lindex $order 0]
  foreach cluster [dict get $candidates $copy] {
    set left [spare_take [dict get $free $cluster] $demand]
    if {$left eq "NONE"} continue
    set rest [spare_assign [lrange $order 1 end] $candidates [dict replace $free $cluster $left] $demand]
    if {$rest ne "NONE"} { return [concat [list $copy $cluster] $rest] }
  }
  return NONE
}

# Every listed change of a level mapped onto the clusters within reach um of each of its copies.
# A copy stands at the centre of its anchor cells, and a cluster is within its reach when the
# cluster's farthest cell is. Each change is mapped on its own, a spare counted once across its
# copies. The whole list is then mapped in file order on what the changes before it left, as a
# figure only. Returns the problems; one line a change goes to spare_mapping.
proc spare_map_changes {block changes reach gate_ps wire_ps} {
  global spare_mapping
  set dbu [$block getDbUnitsPerMicron]
  set problems {}
  set spare_mapping {}
  set clusters [spare_found_clusters $block]
  if {![dict size $clusters]} { return [list "no spare cluster to map the changes onto"] }
  set names {}
  foreach inst [$block getInsts] {
    lappend names [list [string map {\\ {}} [$inst getName]] $inst]
  }
  set everything_free [dict map {index cluster} $clusters { dict get $cluster free }]
  set list_free $everything_free
  set list_made {}

  foreach change $changes {
    set id [dict get $change id]
    set demand [dict get $change demand]

    # Copies and their clusters in reach
    set candidates {}
    set anchors {}
    set missing 0
    foreach copy [dict get $change numbers] {
      set prefixes [lmap prefix [dict get $change anchor] { string map [list % $copy] [lindex [split $prefix :] 0] }]
      set sum_x 0
      set sum_y 0
      set count 0
      foreach pair $names {
        lassign $pair name inst
        foreach prefix $prefixes {
          if {[string first $prefix $name] != 0} continue
          set box [$inst getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
          break
        }
      }
      if {!$count} {
        lappend problems "$id: no cell matches [join $prefixes ,]"
        set missing 1
        continue
      }
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      set near {}
      dict for {index cluster} $clusters {
        set distance [spare_farthest [dict get $cluster extent] $x $y]
        if {$distance <= $reach * $dbu} { lappend near [list $index $distance] }
      }
      dict set candidates $copy [lmap pair [lsort -integer -index 1 $near] { lindex $pair 0 }]
      dict set anchors $copy [list $x $y]
    }
    if {$missing} continue

    # Search, copies with the fewest candidates first
    set order [lmap pair [lsort -integer -index 1 [lmap copy [dict keys $candidates] { list $copy [llength [dict get $candidates $copy]] }]] { lindex $pair 0 }]
    set mapping [spare_assign $order $candidates $everything_free $demand]
    set copies [llength [dict get $change numbers]]
    set reachable [lsort -integer -unique [concat {*}[dict values $candidates]]]
    if {$mapping eq "NONE"} {
      set held {}
      foreach kind [dict keys $demand] {
        set total 0
        foreach index $reachable {
          set free [dict get $everything_free $index]
          if {[dict exists $free $kind]} { incr total [dict get $free $kind] }
        }
        lappend held "$total [string toupper $kind]"
      }
      set needed {}
      dict for {kind count} $demand { lappend needed "[expr {$count * $copies}] [string toupper $kind]" }
      set whole 0
      foreach index $reachable {
        if {[spare_take [dict get $everything_free $index] $demand] ne "NONE"} { incr whole }
      }
      lappend problems [format "%s %s: %d copies cannot be made within %.1f um; they need %s, the clusters in reach (%s) hold %s, and %d of them can make a whole copy" \
        $id [dict get $change unit] $copies $reach [join $needed ", "] [expr {[llength $reachable] ? [join $reachable " "] : "none"}] [join $held ", "] $whole]
      lappend spare_mapping [format "%s %s: %d copies, not made, clusters in reach %s" $id [dict get $change unit] $copies \
        [expr {[llength $reachable] ? [join $reachable " "] : "none"}]]
      continue
    }

    # Detour and delay of the copy farthest from its cluster
    set farthest 0
    set used {}
    foreach {copy index} $mapping {
      lassign [dict get $anchors $copy] x y
      set farthest [expr {max($farthest, [spare_farthest [dict get [dict get $clusters $index] extent] $x $y])}]
      lappend used $index
    }
    set farthest_um [expr {$farthest / double($dbu)}]
    set delay [expr {[dict get $change levels] * $gate_ps + 2 * $farthest_um * $wire_ps}]
    lappend spare_mapping [format "%s %s: %d copies from clusters %s (in reach %s), farthest cell %.1f um, %d levels, about %.0f ps" \
      $id [dict get $change unit] $copies [join [lsort -integer -unique $used] " "] [join $reachable " "] $farthest_um \
      [dict get $change levels] $delay]

    # The whole list, on what the changes before this one left
    set list_mapping [spare_assign $order $candidates $list_free $demand]
    if {$list_mapping ne "NONE"} {
      foreach {copy index} $list_mapping {
        dict set list_free $index [spare_take [dict get $list_free $index] $demand]
      }
      lappend list_made $id
    }
  }
  lappend spare_mapping "whole list in one change: [llength $list_made] of [llength $changes] made ([join $list_made " "])"
  return $problems
}
