# Ring links, second part: planned repeater chains between the stops, and the sizes of every ring buffer

set ring_pin_slew 40.0
set ring_link_slew 40.0
set ring_segment 70.0
set ring_buffers {}
set edges {}

proc ring_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Point at a distance along a route of corner points
proc ring_along {route distance} {
    lassign $route x y
    foreach {next_x next_y} [lrange $route 2 end] {
        set step [expr {abs($next_x - $x) + abs($next_y - $y)}]
        if {$distance <= $step && $step > 0} {
            set share [expr {double($distance) / $step}]
            return [list [expr {$x + ($next_x - $x) * $share}] [expr {$y + ($next_y - $y) * $share}]]
        }
        set distance [expr {$distance - $step}]
        lassign [list $next_x $next_y] x y
    }
    return [list $x $y]
}

# Links between stops
# They run through the channel between the tile rows. Each gets a launch buffer beside its driver and
# repeaters at even steps along that route, at most ring_segment um apart, and only the other stop's
# gates hang on the chain; the driver keeps its own stop's loads. The launch buffer takes its input
# ahead of the stop's own buffers, which cost 34 ps on the way from ring_valid to the next stop.
set lower_top {}
set upper_bottom {}
foreach tile [$block getInsts] {
    if {![[$tile getMaster] isBlock]} continue
    set box [$tile getBBox]
    lappend lower_top [$box yMax]
    lappend upper_bottom [$box yMin]
}
set lower_top [lsort -integer $lower_top]
set upper_bottom [lsort -integer $upper_bottom]
set channel_y [expr {([lindex $lower_top 0] + [lindex $upper_bottom end]) / 2}]
set segment [expr {round($ring_segment * $dbu)}]

# A launch buffer or repeater planned inside a stop's region joins that stop's group, since detailed
# placement keeps every other cell out of the region
set stop_regions {}
foreach group [$block getGroups] {
    if {![regexp {^stop\d+$} [$group getName]]} continue
    foreach box [[$group getRegion] getBoundaries] { lappend stop_regions [list $group $box] }
}

set links 0
set repeaters 0
set pairs {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set stop [ring_stop [$driver getInst]]
    if {$stop eq ""} continue
    set far {}
    foreach load [ring_loads $net $driver] {
        set other [ring_stop [$load getInst]]
        if {$other ne "" && $other ne $stop} { dict lappend far $other $load }
    }
    if {![dict size $far]} continue

    # The chain starts ahead of any plain buffer that the stop put behind its register
    set source_net $net
    set source $driver
    while {[regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
        set input_net [[[$source getInst] findITerm A] getNet]
        if {$input_net eq "NULL" || [$input_net getFirstOutput] eq "NULL"} break
        if {[ring_stop [[$input_net getFirstOutput] getInst]] ne $stop} break
        set source_net $input_net
        set source [$input_net getFirstOutput]
    }
    dict for {other loads} $far {
        lassign [$source getAvgXY] found x0 y0
        lassign [ring_centre $loads] x1 y1
        set route [list $x0 $y0 $x0 $channel_y $x1 $channel_y $x1 $y1]
        set length [expr {abs($channel_y - $y0) + abs($x1 - $x0) + abs($y1 - $channel_y)}]
        set steps [expr {max(1, int(ceil(double($length) / $segment)) - 1)}]

        # Launch buffer, then repeaters from the far end back
        set master [[ord::get_db] findMaster [lindex $ring_sizes 0]]
        set tail $loads
        for {set step $steps} {$step >= 0} {incr step -1} {
            set name [expr {$step ? "ring_repeater_${links}_$step" : "ring_launch_$links"}]
            set buffer [buffer_loads $master $name ${name}_net [expr {$step ? $net : $source_net}] $tail]
            set tail [list [$buffer findITerm A]]
            if {$step} {
                set distance [expr {$length * $step / ($steps + 1)}]
                lassign [ring_along $route $distance] x y
            } else {
                lassign [list $x0 $y0] x y
            }
            $buffer setLocation [expr {round($x)}] [expr {round($y)}]
            $buffer setPlacementStatus PLACED
            foreach region $stop_regions {
                lassign $region group box
                if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} { $group addInst $buffer }
            }
            lappend ring_buffers [list $buffer $ring_link_slew "between the stops"]
            incr repeaters
        }
        dict incr pairs "$stop>$other"
        incr links
    }
}
puts "ring links: $links links between stops, $repeaters launch buffers and repeaters ([join [lmap {pair count} $pairs { format "%s %d" $pair $count }] {, }])"

# The buffers at the tile pins go right beside their pins again, where the rows start
foreach inst [$block getInsts] {
    if {![regexp {^ring_tile_(in|out)_} [$inst getName] -> side]} continue
    set net [[$inst findITerm [expr {$side eq "in" ? "Y" : "A"}]] getNet]
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        lassign [beside_tile [$iterm getInst] $iterm [$inst getMaster] $ring_pin_gap] x y
        $inst setLocation $x $y
    }
    lappend ring_buffers [list $inst $ring_pin_slew "at the tile pins"]
}

# Sizes
# Each buffer grows until the slowest edge on its net is under its limit at SS: ring_pin_slew at a tile
# pin and at a stop's gates, ring_link_slew at the next repeater. A size that takes less than a tenth
# off that edge is given back, since the wire's own resistance then sets the edge.
proc ring_slew {buffer} {
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/Y]] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}
set settled {}
for {set round 0} {$round <= [llength $ring_sizes]} {incr round} {
    estimate_parasitics -placement
    set grown 0
    set returned 0
    foreach entry $ring_buffers {
        lassign $entry buffer limit kind
        set name [$buffer getName]
        if {[dict exists $settled $name]} continue
        set size [lsearch -exact $ring_sizes [[$buffer getMaster] getName]]
        set slew [ring_slew $buffer]
        if {[dict exists $edges $name] && $slew > 0.9 * [dict get $edges $name]} {
            $buffer swapMaster [[ord::get_db] findMaster [lindex $ring_sizes [expr {$size - 1}]]]
            dict set settled $name 1
            incr returned
            continue
        }
        dict set edges $name $slew
        if {$slew <= $limit || $size == [llength $ring_sizes] - 1} {
            dict set settled $name 1
            continue
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $ring_sizes [expr {$size + 1}]]]
        incr grown
    }
    if {!$grown && !$returned} break
    puts "ring links: round $round, $grown buffers a size up, $returned a size back"
}
estimate_parasitics -placement
set sizes {}
set worst {}
foreach entry $ring_buffers {
    lassign $entry buffer limit kind
    dict incr sizes [regsub {_ASAP7_75t_R$} [[$buffer getMaster] getName] ""]
    if {![dict exists $worst $kind] || [ring_slew $buffer] > [dict get $worst $kind]} { dict set worst $kind [ring_slew $buffer] }
}
puts "ring links: [llength $ring_buffers] buffers, [join [lmap {size count} $sizes { format "%d %s" $count $size }] {, }]"
puts "ring links: slowest edge [join [lmap {kind slew} $worst { format "%.1f ps %s" $slew $kind }] {, }]"
