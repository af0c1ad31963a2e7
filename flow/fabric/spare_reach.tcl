# Spare gates within reach of every credit flop of the distributor, on a placed fabric database

read_db $env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$env(FABRIC_SPARE_REACH) * $dbu}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops [lmap inst [$block getInsts] {
    if {![regexp {^u_distributor/tile_port\\?\[[0-9]+\\?\]\.credit\\?\[[0-9]+\\?\]} [$inst getName]]} continue
    set inst
}]
if {![llength $flops]} { error "no credit flops in $env(CHECK_ODB)" }

# A spare counts for a tile port when it lies within reach, along x and y, of each of that port's
# credit flops, since a change's copy for one port joins that port's flops alone
set ports {}
foreach flop $flops {
    regexp {tile_port\\?\[([0-9]+)} [$flop getName] -> port
    dict lappend ports $port $flop
}
set spares [lmap inst [$block getInsts] { if {![string match spare_* [$inst getName]]} continue; set inst }]
set union {}
foreach port [lsort -integer [dict keys $ports]] {
    set counts {}
    foreach inst $spares {
        lassign [centre $inst] x y
        set farthest 0
        foreach flop [dict get $ports $port] {
            lassign [centre $flop] flop_x flop_y
            set farthest [expr {max($farthest, abs($x - $flop_x) + abs($y - $flop_y))}]
        }
        if {$farthest > $reach} continue
        set kind [regsub {_[0-9]+$} [string range [$inst getName] 6 end] {}]
        dict incr counts $kind
        dict set union [$inst getName] $kind
    }
    puts [format "tile port %d: %d credit flops, within %s um: %d nand2, %d nor2, %d clusters" $port [llength [dict get $ports $port]] \
        $env(FABRIC_SPARE_REACH) [expr {[dict exists $counts nand2] ? [dict get $counts nand2] : 0}] \
        [expr {[dict exists $counts nor2] ? [dict get $counts nor2] : 0}] [expr {[dict exists $counts tielo] ? [dict get $counts tielo] : 0}]]
}
set totals {}
dict for {name kind} $union { dict incr totals $kind }
puts "within reach of some credit flops: [lmap {kind count} [lsort -stride 2 $totals] { list $count $kind }]"
puts "clusters: [lsort -dictionary [lmap {name kind} $union { if {$kind ne "tielo"} continue; set name }]]"
