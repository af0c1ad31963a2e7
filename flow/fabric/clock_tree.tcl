# Clock trunk, H-tree and flop taps of wsf_fabric, placed by hand

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Buffer on a new net, placed on the row nearest (x, y) and held there. The
# net takes a name of its own, because OpenSTA drops the parasitics of a net
# that is named like an instance and Icarus rejects such a netlist.
proc clock_buffer {name x y input_net {cell BUFx12f_ASAP7_75t_R}} {
    global block dbu db
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set target [expr {round($y * $dbu) - [$master getHeight] / 2}]
        if {round($x * $dbu) < [$box xMin] || round($x * $dbu) > [$box xMax] - [$master getWidth]} continue
        set distance [expr {abs([$box yMin] - $target)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no row for $name at ($x, $y)" }
    set site [[$best getSite] getWidth]
    set origin [lindex [$best getOrigin] 0]
    set left [expr {$origin + round((round($x * $dbu) - [$master getWidth] / 2 - $origin) / double($site)) * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $left [[$best getBBox] yMin]
    $inst setPlacementStatus FIRM
    return $output_net
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

# Tile clock pins and the rest of the sinks
set tile_pins {}
set other_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "wsf_tile"} {
        set box [$iterm getBBox]
        dict set tile_pins [$inst getName] [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]]
    } else {
        lappend other_sinks $iterm
    }
}
if {[dict size $tile_pins] != 8} { error "found [dict size $tile_pins] tile clock pins, want 8" }
foreach iterm [concat [dict values [dict map {name pin} $tile_pins {lindex $pin 0}]] $other_sinks] {
    $iterm disconnect
}

# Trunk, unloaded, with a repeater about every 60 um
set stages [expr {int(ceil($centre_x / 60.0))}]
set net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set net [clock_buffer clk_trunk_$stage [expr {2.0 + $stage * ($centre_x - 2.0) / $stages}] $centre_y $net]
}
set junction_2 [clock_buffer clk_junction_2 $centre_x $centre_y $net]

# Arms to junctions 1 and 3, each the mean of its four tile pins. Each
# junction drives two column buffers on the channel's centre line, and each
# column drives the leaves of the lower and the upper tile above each other.
# A junction that drove its four leaves on one net read 17 ps of spread at
# the pins once routed, because the router's Steiner tree reached the leaves
# over unequal lengths.
foreach side {west east} junction {1 3} columns {{{u_tile0 u_tile7} {u_tile1 u_tile6}} {{u_tile2 u_tile5} {u_tile3 u_tile4}}} {
    set x 0.0
    foreach tile [concat {*}$columns] { set x [expr {$x + [lindex [dict get $tile_pins $tile] 1] / 4.0}] }
    set arm [clock_buffer clk_arm_$side [expr {($x + $centre_x) / 2}] $centre_y $junction_2]
    set junction [clock_buffer clk_junction_$junction $x $centre_y $arm]
    foreach column $columns {
        set column_x [expr {([lindex [dict get $tile_pins [lindex $column 0]] 1] + [lindex [dict get $tile_pins [lindex $column 1]] 1]) / 2}]
        set column_net [clock_buffer clk_column_[string range [lindex $column 0] 2 end] $column_x $centre_y $junction]
        foreach tile $column {
            lassign [dict get $tile_pins $tile] iterm pin_x pin_y
            set leaf_y [expr {$pin_y < $centre_y ? $pin_y + 1.6 : $pin_y - 1.6}]
            set leaf [clock_buffer clk_leaf_[string range $tile 2 end] $pin_x $leaf_y $column_net]
            $iterm connect $leaf
        }
    }
}

# Flop taps
# The top's flops must be clocked a tile insertion (202.6 ps at SS) after the tile pins, so each
# junction feeds a delay chain that ends in the flop tap of its side. Junction 2 is an arm ahead
# of the others and gets three more stages. The chains are LVT, whose delay falls from SS to FF
# nearer the tile's own tree than RVT's. The strips lie an arm beyond junctions 1 and 3, whose
# strip taps feed them ahead of the chain, so the run to the strip stands in for the chain's
# delay. The top's flops hang on junction 2's flop tap during placement, and the tree stage gives
# them to the channel taps.
set flop_taps {}
foreach junction {1 2 3} delays {5 8 5} {
    set inst [$block findInst clk_junction_$junction]
    lassign [[$inst findITerm Y] getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set net [[$inst findITerm Y] getNet]
    if {$junction != 2} {
        clock_buffer clk_strip_$junction [expr {$x - 1.6}] [expr {$centre_y - 2.16}] $net BUFx12f_ASAP7_75t_L
    }
    for {set delay 0} {$delay < $delays} {incr delay} {
        set net [clock_buffer clk_delay_${junction}_$delay [expr {$x + 1.0 + 1.2 * $delay}] [expr {$centre_y + 2.16}] $net BUFx4_ASAP7_75t_L]
    }
    dict set flop_taps $junction [clock_buffer clk_flops_$junction [expr {$x - 1.6}] [expr {$centre_y + 2.16}] $net BUFx12f_ASAP7_75t_L]
}
foreach iterm $other_sinks { $iterm connect [dict get $flop_taps 2] }
puts "clock: $stages trunk repeaters, 8 tile leaves, [llength $other_sinks] top sinks on [[dict get $flop_taps 2] getName] until the tree stage"
