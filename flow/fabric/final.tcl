# wsf_fabric final database: the tile's own abstract, fillers, supply connections and the DEF for the stream

set platform $env(FLOW_HOME)/platforms/asap7
set build $env(FABRIC_BUILD)

# Tile abstract
# The layout may have been routed on an abstract written from the tile's
# database before the tile flow wrote its own LEF. That LEF takes its place
# here, provided that its size and every pin match the one routed on; the
# obstructions are then judged by the router's checker at sign-off.
proc lef_macro {file} {
    set channel [open $file]
    set pins [dict create]
    set name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} continue
        if {$name eq ""} {
            regexp {^\s*PIN\s+(\S+)} $line -> name
        } elseif {[lindex $line 0] eq "END" && [lindex $line 1] eq $name} {
            set name ""
        } else {
            dict append pins $name "[string trim $line]\n"
        }
    }
    close $channel
    return [list $width $height $pins]
}
set routed_lef $build/wsf_tile.lef
set tile_lef $env(FABRIC_TILE_VIEWS)/wsf_tile.lef
if {[file exists $tile_lef]} {
    lassign [lef_macro $routed_lef] routed_width routed_height routed_pins
    lassign [lef_macro $tile_lef] width height pins
    if {$width != $routed_width || $height != $routed_height} {
        error "the tile's LEF is $width x $height um, the layout was routed on $routed_width x $routed_height um"
    }
    set moved [lmap name [dict keys $routed_pins] {
        if {[dict exists $pins $name] && [dict get $pins $name] eq [dict get $routed_pins $name]} continue
        set name
    }]
    if {[llength $moved] || [dict size $pins] != [dict size $routed_pins]} {
        error "[llength $moved] tile pins differ from the abstract routed on ([lrange $moved 0 4]), so the layout must be routed again"
    }
    puts "tile: $tile_lef, $width x $height um, [dict size $pins] pins as routed"
} else {
    set tile_lef $routed_lef
    puts "tile: no LEF from the tile flow, the routed abstract is kept"
}
file copy -force $tile_lef $build/final/wsf_tile.lef

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $build/final/wsf_tile.lef
read_def $build/eco/eco.def

# Spare gates, ties and tie nets are dont_touch again, since DEF does not carry it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_tielo_*_net [$net getName]]} { $net setDoNotTouch 1 }
}

# Fillers, then every new cell on the supply nets. Decap cells carry M1
# shapes, so they stay out of a routed layout.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
source $env(FABRIC_FLOW)/setup.tcl
check_net_names

write_db $build/final/6_final.odb
write_def $build/final/6_final.def
write_verilog $build/final/6_final.v
