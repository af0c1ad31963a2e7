# wsf_fabric placement: port buffers, clock structure, global and detailed placement

set build $env(FABRIC_BUILD)
read_db $build/pdn.odb
source $env(FABRIC_FLOW)/setup.tcl
read_sdc flow/constraints/wsf_fabric.flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Port buffers
# buffer_ports skips inputs that reach only tile pins while the tile has no
# timing view, and insert_buffer crashes in this build, so those inputs get a
# buffer by odb.
# Inputs get a BUFx4. The tile's views are written at ideal input edges, and a
# BUFx2 drove the 10.6 fF tile pins of the core_pop_ready ports with an 89 ps
# edge: the tile's input buffer then took 60 ps where the views count about 30,
# and flat timing missed by 5.9 ps where the views read +17.4 ps (runs/wsf_fabric
# record 11).
# A buffer named name on net, which drives the given loads (instance and port
# terminals) over a new net
proc buffer_loads {master name net_name net loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set buffered_net [odb::dbNet_create $block $net_name]
    foreach load $loads {
        $load disconnect
        $load connect $buffered_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
    return $buffer
}

# Location for a buffer of the given master just outside the tile edge nearest one of its pins, gap um
# from the edge; detailed placement legalizes it
proc beside_tile {tile iterm master gap} {
    set box [$tile getBBox]
    lassign [$iterm getAvgXY] found x y
    set gap [expr {round($gap * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lindex [lsort -integer -indices $edges] 0] {
        0 { set x [expr {[$box xMin] - $gap - [$master getWidth]}] }
        1 { set x [expr {[$box xMax] + $gap}] }
        2 { set y [expr {[$box yMin] - $gap - [$master getHeight]}] }
        3 { set y [expr {[$box yMax] + $gap}] }
    }
    return [list $x $y]
}

buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || [llength [$net getITerms]] == 0} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {!$buffered} {
        buffer_loads $port_buffer port_buffer_$added port_buffer_net_$added $net [$net getITerms]
        incr added
    }
}
puts "$added more input ports buffered"

# Clock trunk and H-tree
source $env(FABRIC_FLOW)/clock_tree.tcl

# Buffers at the tile pins of the ring
source $env(FABRIC_FLOW)/ring_pins.tcl

# Global placement
global_placement -density 0.55 -pad_left 1 -pad_right 1

# Spare cells
# Clusters along the centre line of every channel and edge strip, added after global placement so
# that they take no part in it. Their flops hang on the top's own clock tap and are stitched into
# chains 32 and 33 with the top's other flops.
source flow/common/spares.tcl
set dbu [$block getDbUnitsPerMicron]
set spare_sites {}
foreach box [spare_channel_boxes $block] {
    lappend spare_sites {*}[spare_channel_sites $box $env(FABRIC_SPARE_PITCH) $dbu]
}
set scan_flop ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set scan_flop $inst; break }
}
set spares [spare_clusters $spare_sites $env(FABRIC_SPARE_CELLS) $env(FABRIC_SPARE_VT) \
    [[[$block findInst clk_top] findITerm Y] getNet] [[$scan_flop findITerm SE] getNet]]
set spare_area [spare_cluster_area [ord::get_db] $env(FABRIC_SPARE_CELLS) $env(FABRIC_SPARE_VT)]
puts [format "spares: %d clusters at most %.1f um apart along the channels, %d cells, %.1f um2" \
    [llength $spare_sites] $env(FABRIC_SPARE_PITCH) [llength $spares] [expr {[llength $spare_sites] * $spare_area}]]

# Scan chains of the top's own flops
source $env(FABRIC_FLOW)/scan_stitch.tcl

# Repeater chains between the stops
source $env(FABRIC_FLOW)/ring_links.tcl

# Buffers at the tiles' weak outputs
# The monitor inside each tile drives its outputs over the tile's own wire, which its view gives
# as 31 fF of pin capacitance, at about 7 ps per fF at SS. repair_design left the first repeater
# of such a net 53 um away, and after routing that pin read 337.6 ps at sign-off against the
# 320 ps limit. Each tile output whose edge at SS, estimated on the placement, is over half the
# limit gets a BUFx4 just outside the tile at its pin, and the fabric's wire hangs on the buffer.
estimate_parasitics -placement
set weak_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set weak_limit 160.0
set weak_added 0
foreach tile [$block getInsts] {
    if {![[$tile getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$tile getName]] -filter "direction == output"] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $weak_limit} continue
        set loads [concat [lsearch -all -inline -not -exact [$net getITerms] $iterm] [$net getBTerms]]
        set buffer [buffer_loads $weak_master tile_out_buffer_$weak_added tile_out_net_$weak_added $net $loads]
        lassign [beside_tile $tile $iterm $weak_master 0.54] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "tile output %s: %.1f ps" [get_full_name $pin] $slew]
        incr weak_added
    }
}
puts "$weak_added tile outputs buffered at their pins"

# Slew, capacitance and fanout on the long top-level nets
# Wires get a repeater every 80 um. Without a length limit the distributor's
# broadcast reached the far tiles over one 400 um net, 800 ps at SS.
estimate_parasitics -placement
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 10

# Legalize, the clock buffers included
set clock_buffers [get_cells {clk_trunk_* clk_junction_* clk_arm_* clk_column_* clk_leaf_* clk_delay_* clk_flops_* clk_strip_*}]
foreach inst $clock_buffers { [sta::sta_to_db_inst $inst] setPlacementStatus PLACED }
detailed_placement
foreach inst $clock_buffers { [sta::sta_to_db_inst $inst] setPlacementStatus FIRM }
check_placement -verbose
spare_fix $block

# Timing at the slow corner with placement parasitics
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
source $env(FABRIC_FLOW)/ring_report.tcl
report_ring_links "placed"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_design_area

check_net_names
write_db $build/placed.odb
