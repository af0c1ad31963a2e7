# Libraries, parasitics and cell choices shared by the fabric stages

set platform $env(FLOW_HOME)/platforms/asap7
set build $env(FABRIC_BUILD)

# Corners: the slow one alone for placement, slow and fast together where hold is repaired
set corners [expr {[info exists env(FABRIC_CORNERS)] ? $env(FABRIC_CORNERS) : "SS"}]
if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
}

# Cell timing at each corner, RVT first, and the tile's own view once the
# tile flow writes one
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
    foreach vt {RVT LVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty {*}$scope [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    set tile_lib $env(FABRIC_TILE_VIEWS)/wsf_tile_[string tolower $corner].lib
    if {[file exists $tile_lib]} {
        read_liberty {*}$scope $tile_lib
    }
}

# Parasitics
# The platform leaves M8 and M9 without resistance, which stops the drop analysis,
# so they take the extraction rules' values. Clock wires are estimated with the
# platform's M4 values across and M5 values along, the layers that global route
# gives the tree in the channels. Estimated on M5 alone, the tree's horizontal runs
# came out 10% light in capacitance and the tile pins 11 to 17 ps early at SS against
# global route.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -h_resistance 2.03083e-2 -h_capacitance 1.89434e-1 -v_resistance 1.93005e-2 -v_capacitance 1.71593e-1

# Worst setup and hold slack at each corner, and the total negative slack
proc report_corners {title} {
    foreach corner [lmap corner $::corners { string tolower $corner }] {
        foreach side {max min} {
            set scope [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
            puts "$title, $corner, [expr {$side eq "max" ? "setup" : "hold"}]:"
            report_checks -path_delay $side {*}$scope -format slack_only -digits 1
        }
    }
    report_tns -digits 1
}

# Nets named like an instance
# OpenSTA drops the parasitics of such a net and Icarus rejects the netlist,
# so a stage stops on the first one.
proc check_net_names {} {
    set block [ord::get_db_block]
    set clashes [lmap net [$block getNets] {
        if {[$block findInst [$net getName]] eq "NULL"} continue
        $net getName
    }]
    if {[llength $clashes]} {
        error "[llength $clashes] nets are named like instances: [lrange $clashes 0 9]"
    }
    puts "net names: none named like an instance"
}
