# Reach of the top's clock buffers: whether each buffer shares a channel with every cell that it
# drives, how far it stands from their centre, and shapes for picture.py with flight lines (not
# routed wires) from each buffer to its loads, black where a load lies in another channel
# usage: PICTURE_ODB=db PICTURE_SHAPES=file FABRIC_FLOW=flow/fabric openroad -exit clock_reach.tcl
# An empty DEF is written beside the shapes, so that picture.py draws no routed wire.
read_db $env(PICTURE_ODB)
source $env(FABRIC_FLOW)/channels.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels [fabric_channels]
set out [open $env(PICTURE_SHAPES) w]
set half [expr {$dbu / 10}]

proc shape {kind x0 y0 x1 y1} {
    puts $::out [format "%s %d %d %d %d" $kind [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

set die [$block getDieArea]
shape die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    shape tile [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Clock buffers, from the clock port down
set buffers {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            lappend buffers $inst
            lappend next [[$inst findITerm Y] getNet]
        }
    }
    set nets $next
}

# Each buffer against its loads
set counts {}
foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    lassign [[$inst findITerm Y] getAvgXY] found x y
    set loads {}
    set kind leaf
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found load_x load_y
        lappend loads [list $load_x $load_y]
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set kind branch }
    }
    if {![llength $loads]} continue
    set group [expr {[string match clkbuf_* [$inst getName]] ? "tree builder's" : "planned"}]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / double([llength $loads])}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads])}]
    set reach [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
    set outside 0
    set farthest 0.0
    foreach load $loads {
        lassign $load load_x load_y
        set farthest [expr {max($farthest, (abs($x - $load_x) + abs($y - $load_y)) / double($dbu))}]
        set line [expr {[same_channel $channels $x $y $load_x $load_y] ? "clock_wire" : "hold"}]
        if {$line eq "hold"} { incr outside }
        shape $line [expr {$x - $half}] [expr {$y - $half}] [expr {$load_x + $half}] [expr {$y + $half}]
        shape $line [expr {$load_x - $half}] [expr {min($y, $load_y) - $half}] [expr {$load_x + $half}] [expr {max($y, $load_y) + $half}]
    }
    shape clock [expr {$x - 4 * $half}] [expr {$y - 4 * $half}] [expr {$x + 4 * $half}] [expr {$y + 4 * $half}]
    if {$outside} {
        puts [format "reach: %s (%s %s buffer in %s) has %d of %d loads in another channel, farthest %.1f um, %.1f um from their centre" \
            [$inst getName] $group $kind [channel_of $channels $x $y] $outside [llength $loads] $farthest $reach]
    }
    set key "$group $kind"
    if {![dict exists $counts $key]} { dict set counts $key [list 0 0 0 0.0 "" 0.0] }
    lassign [dict get $counts $key] total inside far worst worst_name worst_load
    incr total
    if {!$outside} { incr inside }
    if {$reach > 30} { incr far }
    if {$reach > $worst} {
        set worst $reach
        set worst_name [$inst getName]
    }
    dict set counts $key [list $total $inside $far $worst $worst_name [expr {max($worst_load, $farthest)}]]
}
close $out
set def [open $env(PICTURE_SHAPES).def w]
close $def
dict for {key figures} $counts {
    lassign $figures total inside far worst worst_name worst_load
    puts [format "reach: %s buffers: %d, %d with every load in their own channel, %d farther than 30 um from the centre of their loads, farthest %.1f um (%s), farthest load %.1f um" \
        $key $total $inside $far $worst $worst_name $worst_load]
}
