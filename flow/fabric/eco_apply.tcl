# wsf_fabric ECO: the swaps that eco.tcl chose, hold buffers at FF, and the route of every net they touch

set build $env(FABRIC_BUILD)
set env(FABRIC_CORNERS) "SS FF"
read_db $build/routed.odb
set block [ord::get_db_block]

# Swaps
# They are made before the global router is loaded, since its callbacks drop the wires of every net
# on a swapped cell.
# The resizer's Vt round can also trade a buffer for a wider one (BUFx6f for BUFx12f): such a cell
# is legalized and routed again like a new one.
set stream [open $build/eco/swaps.txt]
set count 0
set resized {}
foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    lassign $line name was master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name in the routed database" }
    if {[[$inst getMaster] getName] ne $was} { error "eco: $name is [[$inst getMaster] getName], not $was" }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    if {[$cell getWidth] != [[$inst getMaster] getWidth]} { lappend resized $inst }
    $inst swapMaster $cell
    incr count
}
close $stream
puts "eco: $count cells swapped, [llength $resized] of them to a wider or narrower cell"

# M3 strips inside the tiles' west and east edges for the routers, as in the route stage
set strip [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set strip_layer [[ord::get_db_tech] findLayer M3]
set strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend strips [odb::dbObstruction_create $block $strip_layer [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]]
    lappend strips [odb::dbObstruction_create $block $strip_layer [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]]
}

# Timing on the extracted parasitics, each corner from its own SPEF
source $env(FABRIC_FLOW)/setup.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/wsf_fabric.flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M5
foreach corner {ss ff} {
    set spef $build/eco/routed_$corner.spef
    if {![file exists $spef]} { set spef $build/eco/routed.spef }
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
report_corners "swapped"
source $env(FABRIC_FLOW)/ring_report.tcl
report_ring_links "routed"

# Hold buffers
# Extracted, hold at FF comes out 7 to 14 ps, short of the 20 ps that the tree and global route
# repair to. Buffers are added only where hold is under 0 (a margin of 15 ps before). Any added cell
# sends the ECO to a whole-die route, and on the fabric of 514480d's tile (worst hold +4.9 ps at FF
# after the swaps) the 106 cells that the 15 ps margin added left one marker after that route,
# which a second whole-die route that took up the marker's net turned into 25 (runs/wsf_fabric
# record 15). The sign-off judges hold at 0.
set cells {}
foreach inst [$block getInsts] { dict set cells [$inst getName] 1 }
global_route -start_incremental
repair_timing -hold -hold_margin 0

# Hold misses that the resizer leaves
# It inserted nothing on the pop-ready inputs of the west tiles (input port, port buffer, tile pin,
# -4.3 ps at FF with 44 ps of setup at SS), at a margin of 15 ps or of 2. At an endpoint under 0 the
# driver of its net first goes from LVT to RVT, which keeps the routing, and then, if hold is still
# short, a BUFx4f goes in front of the pin, at most two. Either is taken back if it leaves the
# endpoint's setup at SS under 10 ps. The buffer gave 9 ps at FF for 30 to 36 at SS there, and a
# BUFx2 5 ps for 60, since the tile pin carries about 10 fF.
proc slack_to {pin side scene} {
    set ends [find_timing_paths -to $pin -path_delay $side -scenes $scene]
    if {![llength $ends]} { return "" }
    return [get_property [lindex $ends 0] slack]
}

# Beside the load: a flop's own place, or for a tile pin a micron outside the tile's nearest edge, so
# that the port buffer still drives the long wire
proc outside_block {load iterm} {
    if {![[$load getMaster] isBlock]} { return [$load getLocation] }
    lassign [$iterm getAvgXY] found x y
    set box [$load getBBox]
    set gap [expr {[[ord::get_db_block] getDbUnitsPerMicron] + [$::delay_master getWidth]}]
    set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lindex [lsort -integer -indices $edges] 0] {
        0 { set x [expr {[$box xMin] - $gap}] }
        1 { set x [expr {[$box xMax] + $gap}] }
        2 { set y [expr {[$box yMin] - $gap}] }
        3 { set y [expr {[$box yMax] + $gap}] }
    }
    return [list $x $y]
}

set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set delays 0
set slowed {}
for {set round 0} {$round < 2} {incr round} {
    set misses [lmap end [find_timing_paths -path_delay min -scenes ff -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        list [get_property $end endpoint] [get_property $end slack]
    }]
    foreach miss $misses {
        lassign $miss pin hold
        set name [get_full_name $pin]
        set setup [slack_to $pin max ss]
        if {$setup eq "" || $setup < 15} {
            puts [format "eco: %s keeps %.1f ps of hold at FF, with %s ps of setup at SS" $name $hold $setup]
            continue
        }
        set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$load findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regsub {_75t_L$} [[[$driver getInst] getMaster] getName] _75t_R slower]} {
            set was [[$driver getInst] getMaster]
            [$driver getInst] swapMaster [[ord::get_db] findMaster $slower]
            set after [slack_to $pin max ss]
            set now [slack_to $pin min ff]
            if {$after eq "" || $after < 10} {
                [$driver getInst] swapMaster $was
            } else {
                lappend slowed [$driver getInst]
                puts [format "eco: %s, %.1f ps of hold at FF, driver %s to %s: hold %.1f ps, setup at SS %.1f ps" $name $hold \
                    [[$driver getInst] getName] $slower $now $after]
                if {$now >= 0} continue
                set setup $after
            }
        }
        set buffer [odb::dbInst_create $block $delay_master eco_hold_delay_$delays]
        set delayed [odb::dbNet_create $block eco_hold_delay_${delays}_net]
        $iterm disconnect
        $iterm connect $delayed
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation {*}[outside_block $load $iterm]
        $buffer setPlacementStatus PLACED
        set after [slack_to $pin max ss]
        if {$after eq "" || $after < 10} {
            $iterm disconnect
            $iterm connect $net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delayed
            puts [format "eco: %s keeps %.1f ps of hold at FF, since a buffer left %s ps of setup at SS" $name $hold $after]
            continue
        }
        puts [format "eco: %s, %.1f ps of hold at FF and %.1f ps of setup at SS (%.1f ps with it), gets eco_hold_delay_%d" \
            $name $hold $setup $after $delays]
        incr delays
    }
}
report_checks -path_delay min -scenes ff -format slack_only -digits 1
set added [lmap inst [$block getInsts] { if {[dict exists $cells [$inst getName]]} continue; set inst }]
puts "eco: [llength $added] cells added"
report_corners "hold buffers"

# The new and resized cells are legalized with every other cell held where it is
set held {}
set moving {}
foreach inst $resized { dict set moving [$inst getName] 1 }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells [$inst getName]] && ![dict exists $moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of every net on a new or resized cell are routed again
proc unroute {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set touched {}
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched { unroute $net }
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_iterations 50

# ECO route
# The detailed router works over the whole die however few nets changed, and on record 13's fabric
# it stopped at the end of its first pass on a pin without access point (DRT-1231, the SE pin of
# u_stop2/ring_body[22], whose neighbours had not moved), twice, with 40 resized cells and again
# with 260 hold buffers. The retry that took up that net ended with 138 markers. The route stage
# had routed the same placement from its guides to none, so every signal wire is taken up here and
# the router starts from the guides as it did there. A stop on a pin without access point still
# takes up that pin's net and runs again, once.
# A swap made while the global router is loaded drops the wires of the cell's nets, so a driver
# slowed for hold sends the ECO to the route as well.
set attempts 0
if {[llength $added] || [llength $resized] || [llength $slowed]} {
    set wired 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        unroute $net
        incr wired
    }
    puts "eco: the wires of $wired more nets taken up"
    while 1 {
        incr attempts
        utl::teeStringBegin
        set failed [catch { detailed_route -output_drc $build/eco/route_drc.rpt -verbose 1 -droute_end_iter 40 } message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set pins [concat [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have} $log] \
            [regexp -all -inline -line {DRT-0073\] No access point for (\S+?)\.?(?: |$)} $log]]
        set pins [lmap {match pin} $pins { set pin }]
        if {![llength $pins] || $attempts == 2} { error "eco: detailed route, attempt $attempts: $message" }
        set nets {}
        foreach pin $pins {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "eco: the router names $pin, which is not in the database" }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ne "NULL"} { dict set nets [$net getName] $net }
        }
        dict for {name net} $nets { unroute $net }
        puts "eco: route attempt $attempts stopped on [llength $pins] pins without access point; [dict size $nets] nets taken up ([join [dict keys $nets] {, }])"
        global_route -start_incremental
        global_route -end_incremental -congestion_iterations 50
    }
} else {
    file copy -force $build/route_drc.rpt $build/eco/route_drc.rpt
}
foreach obstruction $strips { odb::dbObstruction_destroy $obstruction }
puts "eco: routed in $attempts attempts"

# Every net with a driver and a load keeps its wire
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} { error "eco: [llength $open] nets have no wire: [lrange $open 0 4]" }
puts "eco: every net with a driver and a load has its wire"

set stream [open $build/eco/route_drc.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type} [read $stream]]]
close $stream
puts "eco: $markers router markers"
if {$markers} {
    write_db $build/eco/with_markers.odb
    error "eco: the ECO route left $markers markers ($build/eco/route_drc.rpt, database eco/with_markers.odb)"
}

check_net_names
write_db $build/eco.odb
write_def $build/eco/eco.def
