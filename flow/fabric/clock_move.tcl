# Trial step, not part of the flow: each branch buffer of the top tree moves to the centre of the
# cells that it drives, deepest level first, when it stands more than 20 um from that centre, and the
# moved buffers are legalized. It was sourced in the tree stage right after clock_tree_synthesis
# for the trial of runs/wsf_fabric record 16; the tree stage does not source it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set relocated 0
for {set level 9} {$level >= 0} {incr level -1} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^clkbuf_${level}_\[0-9\]+_.*clk_top_net\$" $name]} continue
        set xs {}
        set ys {}
        foreach term [[[$inst findITerm Y] getNet] getITerms] {
            if {[$term isOutputSignal]} continue
            lassign [[$term getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lassign [$inst getLocation] bx by
        set distance [expr {(abs($bx - $cx) + abs($by - $cy)) / double($dbu)}]
        if {$distance < 20} continue
        puts [format "clock: %s moved %.1f um to the centre of its %d loads" $name $distance [llength $xs]]
        $inst setLocation $cx $cy
        incr relocated
    }
}
puts "clock: $relocated branch buffers moved"
detailed_placement
