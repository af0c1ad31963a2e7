# Shapes for the layout picture: die, tiles and cells by kind, with a DEF for the wires
read_db $env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $env(PICTURE_SHAPES) w]

proc shape {kind box} {
    puts $::out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

shape die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind tile
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[string match clk_* [$inst getName]] || [string match *clkbuf* [$inst getName]] || [string match CTS_* [$inst getName]]} {
        set kind clock
    } elseif {[string match ring_* [$inst getName]]} {
        set kind ring
    } elseif {[string match hold* [$inst getName]] || [string match eco_hold_* [$inst getName]]} {
        set kind hold
    } elseif {[string match SDF* $master]} {
        set kind flop
    } elseif {[regexp {^(input|output|port_buffer|scan_in_buffer|scan_out_buffer)} [$inst getName]]} {
        set kind port
    } else {
        set kind logic
    }
    shape $kind [$inst getBBox]
}

close $out
write_def $env(PICTURE_SHAPES).def
