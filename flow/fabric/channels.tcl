# Channels of the fabric: the boxes between the tiles and between a tile row and the die edge

# Each channel is a box in dbu and the axis that it runs along. A point belongs to the first
# channel in this order whose box holds it, so a point where the central channel crosses a
# vertical one or meets a strip belongs to the central channel or to the strip.
proc fabric_channels {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tile_boxes [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getBBox }]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set lower [lmap box $tile_boxes { if {[$box yMax] > $middle_y} continue; set box }]
    set upper [lmap box $tile_boxes { if {[$box yMin] < $middle_y} continue; set box }]
    set central_bottom [tcl::mathfunc::max {*}[lmap box $lower { $box yMax }]]
    set central_top [tcl::mathfunc::min {*}[lmap box $upper { $box yMin }]]
    set lower_bottom [tcl::mathfunc::min {*}[lmap box $lower { $box yMin }]]
    set upper_top [tcl::mathfunc::max {*}[lmap box $upper { $box yMax }]]

    # Columns of tiles, the upper and lower tile of each together
    set columns {}
    foreach box [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $tile_boxes] {
        if {[llength $columns] && [$box xMin] < [lindex $columns end 1]} {
            lset columns end [list [expr {min([lindex $columns end 0], [$box xMin])}] [expr {max([lindex $columns end 1], [$box xMax])}]]
        } else {
            lappend columns [list [$box xMin] [$box xMax]]
        }
    }

    set channels [list \
        west [list [$die xMin] [$die yMin] [lindex $columns 0 0] [$die yMax] y] \
        east [list [lindex $columns end 1] [$die yMin] [$die xMax] [$die yMax] y]]
    for {set column 1} {$column < [llength $columns]} {incr column} {
        set x0 [lindex $columns [expr {$column - 1}] 1]
        set x1 [lindex $columns $column 0]
        lappend channels channel_${column}_south [list $x0 [$die yMin] $x1 $central_bottom y]
        lappend channels channel_${column}_north [list $x0 $central_top $x1 [$die yMax] y]
    }
    lappend channels central [list [$die xMin] $central_bottom [$die xMax] $central_top x]
    lappend channels south [list [$die xMin] [$die yMin] [$die xMax] $lower_bottom x]
    lappend channels north [list [$die xMin] $upper_top [$die xMax] [$die yMax] x]
    return $channels
}

proc channel_of {channels x y} {
    dict for {name box} $channels {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $name }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    error "no channel holds ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
}

# Whether two points lie in one channel, which the wire between them can then follow without
# going around a tile. The vertical channels count here from the die's south edge to its north
# edge, across the central channel, and a point up to 0.5 um inside a tile (its own pin on its
# edge) counts as outside it.
proc same_channel {channels x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set slack [expr {[$block getDbUnitsPerMicron] / 2}]
    dict for {name box} $channels {
        lassign $box left bottom right top
        if {[string match channel_* $name]} {
            set bottom [$die yMin]
            set top [$die yMax]
        }
        set left [expr {$left - $slack}]
        set right [expr {$right + $slack}]
        set bottom [expr {$bottom - $slack}]
        set top [expr {$top + $slack}]
        if {$x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top
            && $x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top} { return 1 }
    }
    return 0
}
