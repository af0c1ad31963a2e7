# Spare cells of a level held to the plan, for the floorplan check and the spare check

# Spares of a level against its plan: each site's cluster complete, named in order, held within
# 5 um of its site, on the supplies, inputs on its own tie, gate outputs open, flops clocked, on
# scan_en and stitched, and every point of the covered boxes within reach um (along x and y) of a
# cluster.
# Returns the problems found; the figures go to spare_figures.
proc spare_verify {block sites cells vt covered reach} {
  global spare_figures
  set dbu [$block getDbUnitsPerMicron]
  set problems {}
  set per_site {}
  foreach name $cells { dict incr per_site [spare_kind ${name}_ASAP7_75t_$vt] }
  set expected_masters {}
  foreach name $cells { dict set expected_masters [spare_kind ${name}_ASAP7_75t_$vt] ${name}_ASAP7_75t_$vt }

  # Clusters, site by site
  set centres {}
  set worst_offset 0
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
      if {$offset > 5 * $dbu} { lappend problems [format "%s lies %.1f um from its site" $name [expr {$offset / double($dbu)}]] }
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
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    incr site_index
  }
  set extra [expr {[llength [spare_instances $block]] - $site_index * (1 + [llength $cells])}]
  if {$extra} { lappend problems "$extra spare instances beyond the plan's" }

  # Reach, on a 1 um raster of the covered boxes
  set worst 0
  set worst_point {}
  set step $dbu
  foreach box $covered {
    lassign $box x1 y1 x2 y2
    for {set x $x1} {$x <= $x2} {incr x $step} {
      for {set y $y1} {$y <= $y2} {incr y $step} {
        set nearest ""
        foreach centre $centres {
          lassign $centre centre_x centre_y
          set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
          if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest ne "" && $nearest > $worst} {
          set worst $nearest
          set worst_point [list $x $y]
        }
      }
    }
  }
  if {![llength $centres]} {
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
  set spare_figures [list sites [llength $sites] cells [llength [spare_instances $block]] area $spare_area \
    share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] reach [expr {$worst / double($dbu)}] \
    offset [expr {$worst_offset / double($dbu)}]]
  return $problems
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
