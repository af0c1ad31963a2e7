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
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || [llength [$net getITerms]] == 0} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {!$buffered} {
        set loads [$net getITerms]
        set inst [odb::dbInst_create $block $port_buffer port_buffer_$added]
        set buffered_net [odb::dbNet_create $block port_buffer_net_$added]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $buffered_net
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $buffered_net
        incr added
    }
}
puts "$added more input ports buffered"

# Clock trunk and H-tree
source $env(FABRIC_FLOW)/clock_tree.tcl

# Global placement
global_placement -density 0.55 -pad_left 1 -pad_right 1

# Scan chains of the top's own flops
source $env(FABRIC_FLOW)/scan_stitch.tcl

# Slew, capacitance and fanout on the long top-level nets
# Wires get a repeater every 80 um. Without a length limit the distributor's
# broadcast reached the far tiles over one 400 um net, 800 ps at SS.
estimate_parasitics -placement
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 10

# Legalize, the clock buffers included
set clock_buffers [get_cells {clk_trunk_* clk_junction_* clk_arm_* clk_column_* clk_leaf_* clk_top}]
foreach inst $clock_buffers { [sta::sta_to_db_inst $inst] setPlacementStatus PLACED }
detailed_placement
foreach inst $clock_buffers { [sta::sta_to_db_inst $inst] setPlacementStatus FIRM }
check_placement -verbose

# Timing at the slow corner with placement parasitics
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_design_area

check_net_names
write_db $build/placed.odb
