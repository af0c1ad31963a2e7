# Clock arrivals stage by stage under the placement estimate and under global route's, on the
# tree stage's database, from the clock port to a tile pin and to one flop of some taps
# usage: FABRIC_BUILD=... FABRIC_FLOW=flow/fabric FABRIC_TILE_VIEWS=... openroad -exit clock_estimates.tcl

set build $env(FABRIC_BUILD)
set env(FABRIC_CORNERS) "SS FF"
read_db $build/cts.odb
source $env(FABRIC_FLOW)/setup.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/wsf_fabric.flow.sdc
source $env(FABRIC_FLOW)/clock_figures.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timer pins of the sinks by their database pins
set sta_pins {}
foreach pin [concat [top_clock_pins] [get_pins u_tile*/clk]] { dict set sta_pins [sta::sta_to_db_pin $pin] $pin }

# One sink below a tap, through the first load of each buffer
proc sink_below {tap} {
    set inst [$::block findInst $tap]
    while 1 {
        set net [[$inst findITerm Y] getNet]
        set load [lindex [lmap iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [string match spare_* [[$iterm getInst] getName]]} continue
            set iterm
        }] 0]
        set inst [$load getInst]
        if {[$inst findITerm Y] eq "NULL" || [[$inst getMaster] isBlock]} { return $load }
    }
}

# Pins from the clock port to a sink, each buffer's input and output
proc clock_path {sink} {
    set pins [list [dict get $::sta_pins $sink]]
    set iterm $sink
    while 1 {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set name [[$driver getInst] getName]
        set pins [linsert $pins 0 [get_pins $name/A] [get_pins $name/Y]]
        set iterm [[$driver getInst] findITerm A]
    }
    return $pins
}

set sinks [lmap tile {u_tile0 u_tile3} { [$block findInst $tile] findITerm clk }]
foreach tap {clk_tap_west_1 clk_tap_central_0 clk_tap_channel_2_south_0 clk_tap_east_0} {
    if {[$block findInst $tap] ne "NULL"} { lappend sinks [sink_below $tap] }
}
set paths [lmap sink $sinks { clock_path $sink }]

# The top's flops below each channel tap, through the tree builder's buffers
proc flops_below {inst} {
    set found {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load [$iterm getInst]
        if {[dict exists $::sta_pins $iterm]} {
            lappend found [dict get $::sta_pins $iterm]
        } elseif {[string match clkbuf_* [$load getName]]} {
            lappend found {*}[flops_below $load]
        }
    }
    return $found
}
set tap_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^clk_tap_[a-z0-9_]+_[0-9]+$} [$inst getName]] || [regexp {_(repeater|trim)_[0-9]+$} [$inst getName]]} continue
    dict set tap_flops [$inst getName] [flops_below $inst]
}
set tap_flops [dict create {*}[lsort -stride 2 -dictionary $tap_flops]]

proc tap_means {} {
    sta::worst_slack_cmd max
    set means {}
    dict set means "tile pins" [lmap corner {ss ff} { mean [tile_pin_arrivals $corner] }]
    dict for {name pins} $::tap_flops {
        dict set means "$name ([llength $pins])" [lmap corner {ss ff} { mean [lmap pin $pins { pin_arrival $pin $corner }] }]
    }
    return $means
}

proc read_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach path $::paths {
        foreach pin $path {
            foreach corner {ss ff} { dict set arrivals [get_full_name $pin] $corner [pin_arrival $pin $corner] }
        }
    }
    return $arrivals
}

estimate_parasitics -placement
set placement [read_arrivals]
set placement_means [tap_means]
set nets {clk_trunk_2_net clk_junction_1_net clk_flops_1_net}
foreach net $nets { report_net -digits 2 $net }

set_routing_layers -signal M2-M7 -clock M4-M5
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set routed [read_arrivals]
set routed_means [tap_means]
foreach net $nets { report_net -digits 2 $net }

# Global route again with the vias at no resistance, to see how much of the difference is theirs
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} { set_layer_rc -via $via -resistance 0 }
estimate_parasitics -global_routing
set viafree_means [tap_means]

foreach path $paths {
    set path [lmap pin $path { get_full_name $pin }]
    puts "path to [lindex $path end]"
    puts [format "  %-52s %8s %8s %6s   %8s %8s %6s" pin "place ss" "route ss" step "place ff" "route ff" step]
    set last {ss 0 ff 0}
    foreach pin $path {
        set line [format "  %-52s" $pin]
        foreach corner {ss ff} {
            set difference [expr {[dict get $routed $pin $corner] - [dict get $placement $pin $corner]}]
            append line [format " %8.1f %8.1f %+6.1f  " [dict get $placement $pin $corner] [dict get $routed $pin $corner] \
                [expr {$difference - [dict get $last $corner]}]]
            dict set last $corner $difference
        }
        puts $line
    }
}

puts "mean arrivals: placement estimate and global route, SS and FF, their differences, and global route's without via resistance"
dict for {name values} $placement_means {
    lassign $values place_ss place_ff
    lassign [dict get $routed_means $name] route_ss route_ff
    lassign [dict get $viafree_means $name] free_ss free_ff
    puts [format "  %-40s %7.1f %7.1f %+5.1f %+5.1f   %7.1f %7.1f %+5.1f %+5.1f" $name $place_ss $route_ss [expr {$route_ss - $place_ss}] \
        [expr {$free_ss - $place_ss}] $place_ff $route_ff [expr {$route_ff - $place_ff}] [expr {$free_ff - $place_ff}]]
}
