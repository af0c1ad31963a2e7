# wsf_fabric ECO on the routed database: threshold-voltage swaps only, on extracted parasitics at both corners

set build $env(FABRIC_BUILD)
set env(FABRIC_CORNERS) "SS FF"
read_db $build/routed.odb
source $env(FABRIC_FLOW)/setup.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/wsf_fabric.flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics, extracted in a session of their own for each corner
# Each corner reads its SPEF on its own: read once, the fast corner kept no
# wire delay.
foreach corner {ss ff} {
    set spef $build/eco/routed_$corner.spef
    if {![file exists $spef]} { set spef $build/eco/routed.spef }
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc tile_pin_mean {corner} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        sta::worst_slack_cmd max
        set pin [get_pins [$inst getName]/clk]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        lappend arrivals [expr {[dict get $times clk $corner] * 1e12}]
    }
    return [mean $arrivals]
}

# Insertion inside the tile, from its view's clock-tree path arc
proc tile_insertion {corner} {
    set lib $::env(FABRIC_TILE_VIEWS)/wsf_tile_$corner.lib
    if {![file exists $lib]} { return "" }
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

proc report_balance {title} {
    foreach corner {ss ff} {
        set insertion [tile_insertion $corner]
        set pins [tile_pin_mean $corner]
        set top [mean_clock_arrival clk $corner]
        if {$insertion eq ""} {
            puts [format "%s %s: tile clk pins %.1f ps, top flops %.1f ps, no tile view" $title $corner $pins $top]
        } else {
            puts [format "%s %s: tile clk pins %.1f ps + insertion %.1f ps = %.1f ps, top flops %.1f ps (%+.1f)" \
                $title $corner $pins $insertion [expr {$pins + $insertion}] $top [expr {$top - $pins - $insertion}]]
        }
    }
}

report_balance "routed"
report_corners "routed"

# Cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The resizer's swaps reach the global router's callbacks, which need its
# guides loaded
global_route -start_incremental

# Tile clock pins
# Extracted, the west arm of the H-tree reached its tiles 22 ps after the
# east arm's (it runs through the distributor's crowded channel), and the
# tiles' port registers 32 ps after the top's flops. Each buffer below
# junction 2 takes the Vt that evens the pins out and moves them to the top's
# flops. A Vt swap keeps the cell's footprint and pins, so the routing stands.
proc tile_pin_arrivals {corner} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach tile {0 1 2 3 4 5 6 7} {
        set pin [get_pins u_tile$tile/clk]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        lappend arrivals [expr {[dict get $times clk $corner] * 1e12}]
    }
    return $arrivals
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc set_vt {name vt} {
    set inst [[ord::get_db_block] findInst $name]
    regsub {_75t_(R|L|SL)$} [[$inst getMaster] getName] _75t_$vt master
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    $inst swapMaster $cell
}

proc vt_of {name} {
    regexp {_75t_(R|L|SL)$} [[[[ord::get_db_block] findInst $name] getMaster] getName] -> vt
    return $vt
}

# Buffers on the way from junction 2 to each tile's pin
set tile_path {
    0 {clk_arm_west clk_junction_1 clk_column_tile0 clk_leaf_tile0}
    1 {clk_arm_west clk_junction_1 clk_column_tile1 clk_leaf_tile1}
    2 {clk_arm_east clk_junction_3 clk_column_tile2 clk_leaf_tile2}
    3 {clk_arm_east clk_junction_3 clk_column_tile3 clk_leaf_tile3}
    4 {clk_arm_east clk_junction_3 clk_column_tile3 clk_leaf_tile4}
    5 {clk_arm_east clk_junction_3 clk_column_tile2 clk_leaf_tile5}
    6 {clk_arm_west clk_junction_1 clk_column_tile1 clk_leaf_tile6}
    7 {clk_arm_west clk_junction_1 clk_column_tile0 clk_leaf_tile7}
}
set target [expr {[mean_clock_arrival clk ss] - [tile_insertion ss]}]
proc balance_cost {} {
    set arrivals [tile_pin_arrivals ss]
    return [expr {[spread $arrivals] + 0.5 * abs([mean $arrivals] - $::target)}]
}

foreach name [lsort -unique [concat {*}[dict values $tile_path]]] { set_vt $name L }
set cost [balance_cost]
puts [format "clock: branch at LVT, cost %.1f ps (spread plus half the distance from %.1f ps)" $cost $target]
set faster {R L L L}
set slower {L R R R}
for {set step 0} {$step < 24} {incr step} {
    set arrivals [tile_pin_arrivals ss]
    set order [lsort -real -indices $arrivals]
    set candidates {}
    foreach name [dict get $tile_path [lindex $order end]] { lappend candidates [list $name [dict get $faster [vt_of $name]]] }
    foreach name [dict get $tile_path [lindex $order 0]] { lappend candidates [list $name [dict get $slower [vt_of $name]]] }
    set best ""
    foreach candidate $candidates {
        lassign $candidate name vt
        set was [vt_of $name]
        if {$vt eq $was} continue
        set_vt $name $vt
        set trial [balance_cost]
        set_vt $name $was
        if {$trial < $cost - 0.2} {
            set cost $trial
            set best $candidate
        }
    }
    if {$best eq ""} break
    set_vt {*}$best
    puts [format "clock: step %d, %s to %s, cost %.1f ps" $step {*}$best $cost]
}
foreach corner {ss ff} {
    set arrivals [tile_pin_arrivals $corner]
    puts [format "clock %s: tile clk pins %s ps, spread %.1f ps" $corner [lmap value $arrivals { format %.1f $value }] [spread $arrivals]]
}
puts "clock: [join [lmap name [lsort -unique [concat {*}[dict values $tile_path]]] { format "%s %s" $name [vt_of $name] }] {, }]"
report_balance "balanced"

# Setup at SS by Vt swaps
# Extracted, the top's own tree spreads its flops by about 100 ps, and the
# distributor's flow-table update lost 53 ps against global route.
# The margin is 30 ps: on the views, whose setup follows the input edge, the
# ring path from u_stop7 into u_tile7 read +8.9 ps where flat timing across
# both levels read -17.7 ps (runs/wsf_fabric record 11).
repair_timing -setup -repair_tns 100 -setup_margin 30 -sequence vt_swap
report_corners "swapped"

# Slew and capacitance at SS by Vt swaps
# Extracted, 57 pins of the ring stops' and the distributor's nets came out
# up to 48 ps over the 320 ps limit. Each such net's driver moves from RVT to
# LVT, whose stronger output keeps the footprint.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    return [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text]]
}
set violators [slew_violators]
set drivers {}
foreach name $violators {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "eco: the slew report names $name, which get_pins does not find" }
    if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[regexp {_75t_R$} [[$inst getMaster] getName]]} { dict set drivers [$inst getName] $inst }
    }
}
foreach name [dict keys $drivers] { set_vt $name L }
puts "eco: [llength $violators] pins over the slew or capacitance limit, [dict size $drivers] drivers to LVT, [llength [slew_violators]] pins over after"

# Hold is read here and repaired with buffers in eco_apply.tcl, which routes their nets
set hold [sta::worst_slack_cmd min]
puts [format "eco: worst hold %.1f ps, %d endpoints under 0" [expr {$hold * 1e12}] [sta::endpoint_violation_count min]]

# Swap list
# The resizer's swaps reach the global router, which drops the wires of every
# net on a swapped cell (69 nets came out open at sign-off). This session
# only decides, and eco_apply.tcl makes the same swaps on the routed database.
file mkdir $build/eco
set stream [open $build/eco/swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "eco: $name is new, and this stage adds no cell" }
    set master [[$inst getMaster] getName]
    if {[lindex [dict get $before $name] 1] eq $master} continue
    puts $stream [list $name [lindex [dict get $before $name] 1] $master]
    incr swapped
}
close $stream
puts "eco: $swapped cells to swap, no cell added or moved"
