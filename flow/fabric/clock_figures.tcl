# Clock arrivals at the tile pins, the top's flops and the port registers

# Arrival of the rising clock edge at a pin, in ps, at one corner
proc arrival {pin_name corner} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict get $times clk $corner] * 1e12}]
}

proc tile_names {} {
    return [lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        $inst getName
    }]]
}

proc tile_pin_arrivals {corner} {
    return [lmap tile [tile_names] { arrival $tile/clk $corner }]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Clock latency inside the tile, from the tile's view at this corner
# write_timing_model gives the clock pin a max_clock_tree_path arc, whose
# table holds the insertion. Until the tile flow writes its views we use a
# planned 200 ps at SS, the tree of a 25,000-cell block on M5.
proc tile_insertion {corner} {
    set lib $::env(FABRIC_TILE_VIEWS)/wsf_tile_$corner.lib
    if {![file exists $lib]} {
        puts "clock: no tile view at $corner, tile insertion taken as 200 ps"
        return 200.0
    }
    set text [read [set channel [open $lib]]]
    close $channel
    # Tcl's regexp crawls over the whole file with a lazy match, so the arc is
    # found by string search first
    set start [string first max_clock_tree_path $text]
    if {$start < 0 || ![regexp {values\s*\(([^)]*)\)} [string range $text $start [expr {$start + 400}]] -> table]} {
        error "$lib has no max_clock_tree_path arc on its clock pin"
    }
    set values [regexp -all -inline {[-0-9.eE+]+} $table]
    set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
    return [expr {[mean $values] * $scale}]
}

# Clock pins of the top's own flops
proc top_clock_pins {} {
    return [lmap pin [sta::all_registers -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set pin
    }]
}

proc pin_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict get $times clk $corner] * 1e12}]
}

# Registers on port paths
# Sign-off holds their clock arrivals within 5% of the period of their mean.
proc port_registers {} {
    set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
    set pins {}
    foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_property $path endpoint]
    }
    foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_property $path startpoint]
    }
    set registers {}
    foreach pin $pins {
        if {[catch { get_cells -of_objects $pin } cell] || ![llength $cell]} continue
        if {[get_property $cell ref_name] eq "wsf_tile"} continue
        dict set registers [get_full_name $cell] [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    return $registers
}

# Tile pins, the top's flops against the tiles' registers, and the port registers at each corner
# The skew of the port registers is the largest distance of one from their mean.
proc report_clock_figures {title} {
    sta::worst_slack_cmd max
    set registers [port_registers]
    foreach corner {ss ff} {
        set pins [tile_pin_arrivals $corner]
        set tile_registers [expr {[mean $pins] + [tile_insertion $corner]}]
        set flops [lmap pin [top_clock_pins] { pin_arrival $pin $corner }]
        puts [format "clock %s, %s: tile clk pins %.1f to %.1f ps (spread %.1f), mean %.1f; tile registers %.1f ps" \
            $title $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [spread $pins] [mean $pins] $tile_registers]
        puts [format "clock %s, %s: top flops %.1f to %.1f ps, mean %.1f (%+.1f against the tile registers)" \
            $title $corner [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [mean $flops] [expr {[mean $flops] - $tile_registers}]]
        set arrivals {}
        dict for {name pin} $registers {
            if {![llength $pin]} continue
            lappend arrivals [list [pin_arrival $pin $corner] $name]
        }
        set values [lmap entry $arrivals { lindex $entry 0 }]
        set centre [mean $values]
        set ranked [lsort -real -index 0 $arrivals]
        set skew [expr {max($centre - [lindex $ranked 0 0], [lindex $ranked end 0] - $centre)}]
        puts [format "clock %s, %s: %d port registers, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps, latest %s" $title $corner \
            [llength $values] $centre [lindex $ranked 0 0] [lindex $ranked end 0] $skew [lindex $ranked end 1]]
    }
}
