# wsf_fabric ECO on the routed database: threshold-voltage swaps only, on extracted parasitics at both corners

set build $env(FABRIC_BUILD)
set env(FABRIC_CORNERS) "SS FF"
read_db $build/routed.odb
source $env(FABRIC_FLOW)/setup.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/wsf_fabric.flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M5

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

# Top tree by Vt
# Extracted, the top's flops came out between 570 and 680 ps at SS while the tiles' registers sat
# at 583 ps (record 13's fabric). The branches at the west end (distributor, configuration, stop 0
# and the status registers) reach their leaves 35 ps late and their leaves take 75 ps against 49
# elsewhere, and the late launch cost the ring paths into the tiles up to 50 ps. Going down the
# tree a level at a time, each buffer whose flops all lie later than the tiles' registers by more
# than an LVT swap gains takes LVT. No flop is moved ahead of the tiles' registers, and a Vt swap
# keeps the cell's footprint and pins, so the routing stands.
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

proc clock_children {inst} {
    set buffers {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[string match clkbuf_* [[$iterm getInst] getName]]} { lappend buffers [$iterm getInst] }
    }
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]]] {
        if {[get_property $pin direction] ne "input"} continue
        if {[string match clkbuf_* [get_property [get_cells -of_objects $pin] full_name]]} continue
        lappend sinks $pin
    }
    return [list $buffers $sinks]
}
set roots {}
foreach inst [$block getInsts] {
    if {[string match clk_tap_* [$inst getName]]} { lappend roots {*}[lindex [clock_children $inst] 0] }
}
set levels [list $roots]
set own_sinks {}
set children {}
while 1 {
    set next {}
    foreach inst [lindex $levels end] {
        lassign [clock_children $inst] buffers sinks
        dict set own_sinks [$inst getName] $sinks
        dict set children [$inst getName] $buffers
        lappend next {*}$buffers
    }
    if {![llength $next]} break
    lappend levels $next
}
set subtree_sinks {}
foreach level [lreverse $levels] {
    foreach inst $level {
        set sinks [dict get $own_sinks [$inst getName]]
        foreach child [dict get $children [$inst getName]] { lappend sinks {*}[dict get $subtree_sinks [$child getName]] }
        dict set subtree_sinks [$inst getName] $sinks
    }
}
proc sink_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict get $times clk ss] * 1e12}]
}
proc top_arrivals {} {
    sta::worst_slack_cmd max
    return [lmap pin [concat {*}[dict values $::own_sinks]] { sink_arrival $pin }]
}
set tile_registers [expr {[tile_pin_mean ss] + [tile_insertion ss]}]
set vt_gain 6.0
set arrivals [top_arrivals]
puts [format "clock: top flops %.1f to %.1f ps, mean %.1f ps, tile registers %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] $tile_registers]
set depth 0
foreach level $levels {
    sta::worst_slack_cmd max
    set swapped 0
    foreach inst $level {
        if {![regexp {_75t_R$} [[$inst getMaster] getName]]} continue
        set sinks [dict get $subtree_sinks [$inst getName]]
        if {![llength $sinks]} continue
        set earliest [tcl::mathfunc::min {*}[lmap pin $sinks { sink_arrival $pin }]]
        if {$earliest - $vt_gain < $tile_registers} continue
        set_vt [$inst getName] L
        incr swapped
    }
    set arrivals [top_arrivals]
    puts [format "clock: level %d, %d of %d buffers to LVT, top flops %.1f to %.1f ps, mean %.1f ps" $depth $swapped \
        [llength $level] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
    incr depth
}

# Tile clock pins
# Extracted, the ring path from stop 7 through stop 0 into tile 7 had 8 ps of setup at SS, and
# the pop-ready inputs of the west tiles 1.7 ps too little hold at FF (record 13's fabric). Moving
# the tile pins to the top's mean arrival, as earlier rounds did, cost the ring path 34 ps. Each
# buffer between junction 2 and a tile pin, and the top tree's delay and root buffers, take the Vt
# that makes the smaller of the two worst slacks, setup at SS and hold at FF, as large as it can
# be, one swap at a time. A Vt swap keeps the cell's footprint and pins, so the routing stands.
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

proc worst_slack_at {scene side} {
    set slack ""
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set value [get_property $end slack]
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    if {$slack eq ""} { error "eco: no $side path at $scene" }
    return $slack
}

# The tile pins must stay within 10 ps of each other at SS and FF (the clock-spread check), so a
# spread over 8 ps costs the score ten times its excess.
proc balance_score {} {
    set score [expr {min([worst_slack_at ss max], [worst_slack_at ff min])}]
    foreach corner {ss ff} {
        set excess [expr {[spread [tile_pin_arrivals $corner]] - 8.0}]
        if {$excess > 0} { set score [expr {$score - 10 * $excess}] }
    }
    return $score
}

set branch {
    clk_arm_west clk_arm_east clk_junction_1 clk_junction_3
    clk_column_tile0 clk_column_tile1 clk_column_tile2 clk_column_tile3
    clk_leaf_tile0 clk_leaf_tile1 clk_leaf_tile2 clk_leaf_tile3 clk_leaf_tile4 clk_leaf_tile5 clk_leaf_tile6 clk_leaf_tile7
}
foreach inst [$block getInsts] {
    if {[string match clk_flops_* [$inst getName]] || [string match clk_strip_* [$inst getName]]} { lappend branch [$inst getName] }
}
set score [balance_score]
puts [format "clock: setup at SS %.1f ps, hold at FF %.1f ps" [worst_slack_at ss max] [worst_slack_at ff min]]
for {set step 0} {$step < 32} {incr step} {
    set best ""
    foreach name $branch {
        set was [vt_of $name]
        set vt [expr {$was eq "R" ? "L" : "R"}]
        set_vt $name $vt
        set trial [balance_score]
        set_vt $name $was
        if {$trial > $score + 0.2} {
            set score $trial
            set best [list $name $vt]
        }
    }
    if {$best eq ""} break
    set_vt {*}$best
    puts [format "clock: step %d, %s to %s, setup at SS %.1f ps, hold at FF %.1f ps, tile pins spread %.1f ps at SS" \
        $step {*}$best [worst_slack_at ss max] [worst_slack_at ff min] [spread [tile_pin_arrivals ss]]]
}
foreach corner {ss ff} {
    set arrivals [tile_pin_arrivals $corner]
    puts [format "clock %s: tile clk pins %s ps, spread %.1f ps" $corner [lmap value $arrivals { format %.1f $value }] [spread $arrivals]]
}
puts "clock: [join [lmap name $branch { format "%s %s" $name [vt_of $name] }] {, }]"
report_balance "balanced"

# Setup at SS by Vt swaps
# Extracted, the top's own tree spreads its flops by about 100 ps, and the
# distributor's flow-table update lost 53 ps against global route.
# The margin is 30 ps: on the views, whose setup follows the input edge, the
# ring path from u_stop7 into u_tile7 read +8.9 ps where flat timing across
# both levels read -17.7 ps (runs/wsf_fabric record 11).
# The round also sized cells (BUFx6f to BUFx12f, 40 of 134 swaps in record 13), and a cell of
# another width must be legalized and routed again. That route stopped on a pin without access
# point, and its retry ended with 138 markers. A sized cell goes back to its own size at the Vt
# that the round chose and is held there, and the round runs again until it sizes nothing.
proc footprint {master} {
    regsub {_75t_(R|L|SL)$} $master {} base
    return $base
}
for {set round 1} {$round <= 8} {incr round} {
    repair_timing -setup -repair_tns 100 -setup_margin 30 -sequence vt_swap -skip_pin_swap
    set sized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} { error "eco: $name is new, and this stage adds no cell" }
        set was [lindex [dict get $before $name] 1]
        set master [[$inst getMaster] getName]
        if {[footprint $was] eq [footprint $master]} continue
        regexp {_75t_(R|L|SL)$} $master -> vt
        set cell [[ord::get_db] findMaster [footprint $was]_75t_$vt]
        if {$cell eq "NULL"} { error "eco: no master [footprint $was]_75t_$vt" }
        $inst swapMaster $cell
        $inst setDoNotTouch 1
        incr sized
    }
    puts "eco: Vt round $round, $sized sized cells back to their own size"
    if {!$sized} break
}
if {$sized} { error "eco: the Vt round still sizes cells after $round rounds" }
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
