# Channel taps and leaves of the top's own flops

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_cell BUFx12f_ASAP7_75t_L

source $env(FABRIC_FLOW)/channels.tcl
set channels [fabric_channels]
set central [dict get $channels central]
set central_bottom [lindex $central 1]
set central_top [lindex $central 3]

# Sinks by channel, and clusters along each channel
# A channel's sinks split where they leave a gap of more than 20 um along it, so the monitor's
# registers in the corners of the west strip get taps of their own.
proc tap_at {name} {
    set inst [$::block findInst $name]
    lassign [[$inst findITerm Y] getAvgXY] found x y
    return [list [[$inst findITerm Y] getNet] $x $y]
}
set flop_taps {}
set strip_taps {}
foreach junction {1 2 3} {
    dict set flop_taps $junction [tap_at clk_flops_$junction]
    if {[$block findInst clk_strip_$junction] ne "NULL"} { dict set strip_taps $junction [tap_at clk_strip_$junction] }
}
set sinks [lmap iterm [[lindex [dict get $flop_taps 2] 0] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [string match clk_* [[$iterm getInst] getName]]} continue
    set iterm
}]
set by_channel {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    dict lappend by_channel [channel_of $channels $x $y] [list $iterm $x $y]
}

set gap [expr {20 * $dbu}]
set clusters {}
dict for {name members} $by_channel {
    set axis [expr {[lindex [dict get $channels $name] 4] eq "x" ? 1 : 2}]
    set members [lsort -integer -index $axis $members]
    set cluster {}
    set last ""
    foreach member $members {
        if {$last ne "" && [lindex $member $axis] - $last > $gap} {
            lappend clusters [list $name $cluster]
            set cluster {}
        }
        lappend cluster $member
        set last [lindex $member $axis]
    }
    lappend clusters [list $name $cluster]
}

# Feeds
# A cluster's tap stands at the centre of its sinks, kept 1 um inside its channel. Its feed
# leaves the flop tap of the nearest junction, or its strip tap for a strip, runs along the
# central channel to the cluster's channel and then along that channel, with a repeater at least
# every 48 um. Clusters of one channel share the run along the central channel, which ends in an
# entry buffer where the channels cross.
proc place_buffer {inst x y} {
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc add_buffer {name cell x y input_net} {
    set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    place_buffer $inst $x $y
    return $net
}

# Clock buffers inside a stop's or the status registers' region
# The detailed placer keeps every other cell out of those regions, and with the taps and the tree
# builder's buffers pushed out, a stop's leaves stood at the edge of the central channel, up to
# 20 um from their flops. A clock buffer that stands in a region therefore joins its group.
proc hold_in_regions {insts} {
    set joined 0
    foreach inst $insts {
        if {[$inst getGroup] ne "NULL"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach group [$::block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL"} continue
            foreach boundary [$region getBoundaries] {
                if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
    return $joined
}

proc clock_buffers {} {
    return [lmap inst [$::block getInsts] {
        if {![string match clk_* [$inst getName]] && ![string match clkbuf_* [$inst getName]]} continue
        set inst
    }]
}

proc repeated_run {name net x0 y0 x1 y1} {
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
    set segments [expr {int(ceil($length / 48.0))}]
    for {set step 1} {$step < $segments} {incr step} {
        set share [expr {double($step) / $segments}]
        set net [add_buffer ${name}_repeater_$step $::tap_cell [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
    }
    return $net
}

set central_y [expr {($central_bottom + $central_top) / 2}]
set inside [expr {1 * $dbu}]
set entries {}
set taps {}
set tap_nets {}
foreach cluster $clusters {
    lassign $cluster channel members
    lassign [dict get $channels $channel] x0 y0 x1 y1
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / double([llength $members]))}]
    set x [expr {min(max($x, $x0 + $inside), $x1 - $inside)}]
    set y [expr {min(max($y, $y0 + $inside), $y1 - $inside)}]
    set sources [expr {$channel in {west east} ? $strip_taps : $flop_taps}]
    set junction [lindex [lsort -real -index 1 [lmap {key tap} $sources { list $key [expr {abs([lindex $tap 1] - $x)}] }]] 0 0]
    lassign [dict get $sources $junction] net tap_x tap_y
    set name clk_tap_${channel}_[llength [lsearch -all -index 0 $taps $channel]]

    # Along the central channel
    if {$channel eq "central"} {
        set net [repeated_run $name $net $tap_x $tap_y $x $y]
    } else {
        set entry_x [expr {($x0 + $x1) / 2}]
        if {abs($entry_x - $tap_x) > 20 * $dbu} {
            if {![dict exists $entries $channel]} {
                set entry_net [repeated_run clk_entry_$channel $net $tap_x $tap_y $entry_x $central_y]
                dict set entries $channel [add_buffer clk_entry_$channel $tap_cell $entry_x $central_y $entry_net]
            }
            set net [dict get $entries $channel]
            set tap_x $entry_x
            set tap_y $central_y
        }
        set net [repeated_run $name $net $tap_x $tap_y $tap_x $y]
        set net [repeated_run ${name}_across $net $tap_x $y $x $y]
    }

    # Tap and its sinks
    set tap_net [add_buffer $name $tap_cell $x $y $net]
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend taps [list $channel $name [lmap member $members { lindex $member 0 }]]
    lappend tap_nets [$tap_net getName]
    puts [format "clock: %s, %d sinks at (%.1f, %.1f), fed from junction %d" $name [llength $members] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $junction]
}

# Legalize the feeds, then the leaves of each channel's clusters
puts "clock: [hold_in_regions [clock_buffers]] feed buffers held in the regions of their channels"
set fixed [lmap inst [$block getInsts] { if {![string match clk_* [$inst getName]] || [$inst getPlacementStatus] ne "FIRM"} continue; set inst }]
foreach inst $fixed { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst [$block getInsts] { if {[string match clk_* [$inst getName]]} { $inst setPlacementStatus FIRM } }
clock_tree_synthesis -clk_nets $tap_nets -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -distance_between_buffers 50
puts "clock: [hold_in_regions [clock_buffers]] of the tree builder's buffers held in the regions of their channels"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trim of each tap
# Each tap's flops must meet the tiles' registers at SS and at FF alike. The top's cells speed
# up more from SS to FF than the tile's tree does, so a tap timed at SS alone ends about 9 ps early
# at FF. Each tap gets buffers on its input, one at a time, each the size and Vt that leaves the
# larger of its two misses smallest, until no buffer makes that miss smaller, and then the tap
# itself takes the size and Vt that leave it smallest. A trim moves every flop of its tap alike,
# so the misses follow the tap's own output once its flops' mean is known. A swapped master drops
# the parasitics of the nets on its pins, the feed shared with other taps among them, so every
# trial is estimated again: without that, the taps of junction 1 were trimmed on a feed without
# its wire and came out 12 to 15 ps late.
set targets [dict create]
foreach corner {ss ff} {
    dict set targets $corner [expr {[mean [tile_pin_arrivals $corner]] + [tile_insertion $corner]}]
}
proc tap_misses {name offsets} {
    sta::worst_slack_cmd max
    return [lmap corner {ss ff} offset $offsets {
        expr {[dict get $::targets $corner] - [arrival $name/Y $corner] - $offset}
    }]
}
proc worse {misses} { return [tcl::mathfunc::max {*}[lmap miss $misses { expr {abs($miss)} }]] }

set tap_of {}
foreach entry $taps {
    foreach iterm [lindex $entry 2] { dict set tap_of $iterm [lindex $entry 1] }
}
set tap_pins {}
foreach pin [top_clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $tap_of $iterm]} { dict lappend tap_pins [dict get $tap_of $iterm] $pin }
}

# Late taps
# A tap whose flops are late at SS before any trim takes its feed from one stage earlier in its
# junction's chain, while there is one. Behind the whole chain of junction 1, the central channel's
# cluster (526 flops, the largest tree) came out 14 ps late, which no trim can take back.
proc chain_start {inst} {
    while 1 {
        set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        if {[regexp {^clk_(flops|delay)_[0-9]} [$driver getName]]} { return [list $inst $driver] }
        if {![string match clk_tap_* [$driver getName]] && ![string match clk_entry_* [$driver getName]]} { return {} }
        set inst $driver
    }
}
foreach entry $taps {
    set name [lindex $entry 1]
    set pins [dict get $tap_pins $name]
    while 1 {
        sta::worst_slack_cmd max
        set miss [expr {[dict get $targets ss] - [mean [lmap pin $pins { pin_arrival $pin ss }]]}]
        set start [chain_start [$block findInst $name]]
        if {$miss >= 0 || ![llength $start]} break
        lassign $start first driver
        if {![string match clk_delay_* [[[[[$driver findITerm A] getNet] getFirstOutput] getInst] getName]]} break
        [$first findITerm A] disconnect
        [$first findITerm A] connect [[$driver findITerm A] getNet]
        estimate_parasitics -placement
        puts [format "clock: %s %.1f ps late at SS, fed from ahead of %s" $name [expr {-$miss}] [$driver getName]]
    }
}

set trim_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_R}
set tap_cells {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
foreach entry $taps {
    set name [lindex $entry 1]
    set tap [$block findInst $name]
    set pins [dict get $tap_pins $name]
    sta::worst_slack_cmd max
    set offsets [lmap corner {ss ff} {
        expr {[mean [lmap pin $pins { pin_arrival $pin $corner }]] - [arrival $name/Y $corner]}
    }]
    set misses [tap_misses $name $offsets]
    set before $misses
    for {set stage 0} {$stage < 8} {incr stage} {
        set input_net [[$tap findITerm A] getNet]
        lassign [[$tap findITerm A] getAvgXY] found x y
        set trim_net [add_buffer ${name}_trim_$stage [lindex $trim_cells 0] $x [expr {$y + (1 + $stage) * [[$tap getMaster] getHeight]}] $input_net]
        set trim [$block findInst ${name}_trim_$stage]
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $trim_net
        estimate_parasitics -placement
        set best ""
        foreach cell $trim_cells {
            $trim swapMaster [$db findMaster $cell]
            estimate_parasitics -placement
            set trial [tap_misses $name $offsets]
            if {$best eq "" || [worse $trial] < [worse $best_misses]} {
                set best $cell
                set best_misses $trial
            }
        }
        if {[worse $best_misses] >= [worse $misses] - 0.5} {
            [$tap findITerm A] disconnect
            odb::dbInst_destroy $trim
            odb::dbNet_destroy $trim_net
            [$tap findITerm A] connect $input_net
            estimate_parasitics -placement
            break
        }
        $trim swapMaster [$db findMaster $best]
        set misses $best_misses
    }
    set best [[$tap getMaster] getName]
    foreach cell $tap_cells {
        $tap swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        set trial [tap_misses $name $offsets]
        if {[worse $trial] < [worse $misses]} {
            set best $cell
            set misses $trial
        }
    }
    $tap swapMaster [$db findMaster $best]
    estimate_parasitics -placement
    hold_in_regions [clock_buffers]
    puts [format "clock: %s trimmed by %d and taking %s, miss at SS %.1f ps and at FF %.1f ps, %.1f and %.1f before" \
        $name $stage $best {*}$misses {*}$before]
}
estimate_parasitics -placement
