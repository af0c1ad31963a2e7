# Scan chains 32 and 33 of the fabric top, stitched by location after global placement
#
# The top's flops are split at the median y into a lower and an upper chain.
# Each chain leaves its scan_in pin on the west edge, runs east through the
# half of its flops farther from the central channel and comes back west
# through the nearer half, so both of its ends lie by the west-edge pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in columns 2 um wide, up one column and down the next
proc serpentine {flops direction} {
    set column_width [expr {round(2.0 * $::dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set column [expr {$x / $column_width}]
        if {$direction eq "west"} { set column [expr {-$column}] }
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# A flop whose D comes from an input port through buffers or inverters at
# most is a synchronizer's first stage, and a chain must not end on one,
# because scan_out would then carry a possibly metastable value.
proc from_port {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Port buffer beside a scan pin, placed at the pin and legalized later
proc scan_port_buffer {name bterm} {
    set inst [odb::dbInst_create $::block $::buffer_master $name]
    lassign [centre [lindex [$bterm getBPins] 0]] x y
    set row_height [$::buffer_master getHeight]
    $inst setLocation [expr {max($x, round(1.0 * $::dbu))}] [expr {$y / $row_height * $row_height}]
    $inst setPlacementStatus PLACED
    return $inst
}

set flops {}
set spares {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } else {
        lappend flops [list [lindex [centre $inst] 1] $inst]
    }
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
set count [llength $flops]
set die [$block getDieArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Spare flops at the head of each chain
# They stand far from the top's other flops. Stitched among them by location, one followed the ring
# register that launches the ring_out_taken path into u_tile7, and the 41 um hop to its SI cost that
# path 64 ps at placement. At the head of a chain a hop loads only the scan_in buffer or another
# spare. The lower half of them by y heads chain 32 and the upper half chain 33, each running east
# through every other spare in x order and back west through the rest, so that the last hop ends
# by the west edge, where the functional part of the chain begins.
proc spare_order {spares} {
    set keyed [lmap spare $spares { list [lindex [centre $spare] 0] $spare }]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
    set out {}
    set back {}
    foreach {even odd} $sorted {
        lappend out $even
        if {$odd ne ""} { lappend back $odd }
    }
    return [concat $out [lreverse $back]]
}
set spares [lmap entry [lsort -integer -index 0 [lmap spare $spares { list [lindex [centre $spare] 1] $spare }]] { lindex $entry 1 }]
set lower_spares [lrange $spares 0 [expr {[llength $spares] / 2 - 1}]]
set upper_spares [lrange $spares [expr {[llength $spares] / 2}] end]

foreach chain {32 33} part [list [lrange $flops 0 [expr {$count / 2 - 1}]] [lrange $flops [expr {$count / 2}] end]] \
    head [list [spare_order $lower_spares] [spare_order $upper_spares]] {
    # Outer half out to the east, inner half back to the west
    set keyed {}
    foreach flop $part {
        lappend keyed [list [expr {abs([lindex [centre $flop] 1] - $centre_y)}] $flop]
    }
    set keyed [lmap entry [lsort -integer -decreasing -index 0 $keyed] { lindex $entry 1 }]
    set half [expr {[llength $keyed] / 2}]
    set order [concat $head [serpentine [lrange $keyed 0 [expr {$half - 1}]] east] [serpentine [lrange $keyed $half end] west]]

    # Move a synchronizer's first stage away from the end of the chain
    for {set last [expr {[llength $order] - 1}]} {[from_port [lindex $order $last]]} {incr last -1} {}
    if {$last != [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
    }

    # scan_in port and its buffer
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set buffer [scan_port_buffer scan_in_buffer_$chain $scan_in]
    [$buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block scan_in_buffer_${chain}_net]
    [$buffer findITerm Y] connect $previous

    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }

    # scan_out port: its buffer from synthesis drove a tie-low cell until now
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set driver [[$scan_out getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [scan_port_buffer scan_out_buffer_$chain $scan_out]
        set net [$scan_out getNet]
        if {$driver ne "NULL"} { $driver disconnect }
        [$buffer findITerm Y] connect $net
    } else {
        set buffer [$driver getInst]
    }
    set tied [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    if {$tied ne "NULL" && [$tied getITermCount] == 1} {
        odb::dbInst_destroy [[$tied getFirstOutput] getInst]
        odb::dbNet_destroy $tied
    }
    lassign [centre [lindex $order 0]] first_x first_y
    lassign [centre [lindex $order end]] last_x last_y
    puts [format "scan chain %d: %d flops, first %s at (%.1f, %.1f), last %s at (%.1f, %.1f)" $chain [llength $order] \
        [[lindex $order 0] getName] [expr {$first_x / double($dbu)}] [expr {$first_y / double($dbu)}] \
        [[lindex $order end] getName] [expr {$last_x / double($dbu)}] [expr {$last_y / double($dbu)}]]
}

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] end] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}
