# Ring links, first part: a buffer at every tile pin on a stop's net, placed with the stop
#
# Every net between a ring stop's cells and a tile pin, and every net from one stop's cells to another
# stop's (ring_links.tcl), is found by its connections alone, so a new bus between the stops and the
# tiles is planned like the rest whatever its name.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ring_pin_gap 1.1
set ring_sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

proc ring_stop {inst} {
    if {[regexp {^u_stop(\d+)/} [$inst getName] -> stop]} { return $stop }
    return ""
}

# Loads that carry the function, without the scan pins
proc ring_loads {net driver} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {SI SE}} continue
        lappend loads $iterm
    }
    return $loads
}

# Tile outputs that the tile's view gives a timing arc; a tied output has none
set ring_timed {}
set tiles [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getName }]
foreach pin [get_pins -of_objects [get_cells $tiles] -filter "direction == output"] {
    if {[llength [get_timing_edges -to $pin]]} { dict set ring_timed [get_full_name $pin] 1 }
}

# A tile input on a stop's net gets its own buffer just outside the tile, which drives the pin and the
# tile's own wire behind it (up to 26 fF) with a sharp edge. A tile output that a stop reads gets one
# too, and the fabric's wire and the stop's gates hang on that buffer instead of the tile's driver.
# Each buffer joins its stop's region where that region lies along its pin, 1.1 um from the tile
# where the rows start: outside the group, detailed placement kept the buffers out of the region and
# put them 10 to 24 um off their pins.
set tile_inputs 0
set tile_outputs 0
foreach tile [$block getInsts] {
    if {![[$tile getMaster] isBlock]} continue
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            set loads [ring_loads $net $iterm]
            set stops [lmap load $loads { set stop [ring_stop [$load getInst]]; if {$stop eq ""} continue; set stop }]
            if {![llength $stops]} continue
            if {![dict exists $ring_timed "[$tile getName]/[[$iterm getMTerm] getName]"]} continue
            set name ring_tile_out_$tile_outputs
            set buffer [buffer_loads [[ord::get_db] findMaster [lindex $ring_sizes 0]] $name ${name}_net $net \
                [concat $loads [$net getBTerms]]]
            incr tile_outputs
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set stops [ring_stop [$driver getInst]]
            if {$stops eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
            set name ring_tile_in_$tile_inputs
            set buffer [buffer_loads [[ord::get_db] findMaster [lindex $ring_sizes 0]] $name ${name}_net $net [list $iterm]]
            incr tile_inputs
        }
        lassign [beside_tile $tile $iterm [$buffer getMaster] $ring_pin_gap] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set group [$block findGroup stop[lindex $stops 0]]
        if {$group ne "NULL"} {
            set box [lindex [[$group getRegion] getBoundaries] 0]
            if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} { $group addInst $buffer }
        }
    }
}
puts "ring links: $tile_inputs tile inputs and $tile_outputs tile outputs buffered at their pins"
