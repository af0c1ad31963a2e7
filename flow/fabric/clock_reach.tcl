# Reach of the top tree's branch buffers: how far each clkbuf_* buffer stands from the centre of
# the cells that it drives, and shapes for picture.py that draw each buffer's wires to its loads
# (buffers farther than 30 um from that centre in black, the rest in the clock colour), as L-shaped
# flight lines, not as routed wires
# usage: PICTURE_ODB=db PICTURE_SHAPES=file openroad -exit clock_reach.tcl
# An empty DEF is written beside the shapes, so that picture.py draws no routed wire.
read_db $env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $env(PICTURE_SHAPES) w]
set half [expr {$dbu / 10}]

proc shape {kind x0 y0 x1 y1} {
    puts $::out [format "%s %d %d %d %d" $kind [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

set die [$block getDieArea]
shape die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set far 0
set branches 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        shape tile [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
    }
    if {![regexp {^clkbuf_[0-9]+_.*clk_top_net$} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lappend loads [[$term getInst] getLocation]
    }
    if {![llength $loads]} continue
    incr branches
    lassign [$inst getLocation] x y
    set cx [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / double([llength $loads])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads])}]
    set reach [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu)}]
    set kind clock_wire
    if {$reach > 30} {
        set kind hold
        incr far
        puts [format "reach: %s %.1f um from the centre of its %d loads" [$inst getName] $reach [llength $loads]]
    }
    foreach load $loads {
        lassign $load lx ly
        shape $kind [expr {$x - $half}] [expr {$y - $half}] [expr {$lx + $half}] [expr {$y + $half}]
        shape $kind [expr {$lx - $half}] [expr {min($y, $ly) - $half}] [expr {$lx + $half}] [expr {max($y, $ly) + $half}]
    }
    shape clock [expr {$x - 4 * $half}] [expr {$y - 4 * $half}] [expr {$x + 4 * $half}] [expr {$y + 4 * $half}]
}
close $out
set def [open $env(PICTURE_SHAPES).def w]
close $def
puts "reach: $far of $branches branch buffers farther than 30 um from the centre of their loads"
