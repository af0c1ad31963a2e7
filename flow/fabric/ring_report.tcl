# Ring links: worst setup slack and slowest edge on the nets between the stops and the tiles
# A net belongs to the ring when it joins a stop's cells or a ring buffer to a tile pin, or one stop's
# cells or a ring repeater to another stop's gates.
proc report_ring_links {title} {
    set groups {}
    foreach net [get_nets *] {
        set driver ""
        set loads {}
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] eq "output"} { set driver $pin } else { lappend loads $pin }
        }
        if {$driver eq ""} continue
        set source [get_full_name $driver]
        set source_stop [expr {[regexp {^u_stop(\d+)/} $source -> stop] ? $stop : ""}]
        set source_ring [expr {$source_stop ne "" || [string match ring_* $source]}]
        foreach load $loads {
            set name [get_full_name $load]
            set group ""
            if {[regexp {^u_tile\d+/([A-Za-z_]+)} $name -> bus] && $source_ring} {
                set group "tile input $bus"
            } elseif {[regexp {^u_tile\d+/([A-Za-z_]+)} $source -> bus] && ([regexp {^u_stop\d+/} $name] || [string match ring_* $name])} {
                set group "tile output $bus"
            } elseif {[regexp {^u_stop(\d+)/} $name -> stop] && $stop ne $source_stop
                      && ($source_stop ne "" || [string match ring_launch_* $source] || [string match ring_repeater_* $source])} {
                set group "between stops"
            }
            if {$group eq ""} continue
            set slack [get_property $load slack_max]
            set slew [get_property $load slew_max]
            if {![dict exists $groups $group]} { dict set groups $group [list 0 1e9 "" 0.0 ""] }
            lassign [dict get $groups $group] count worst worst_pin slowest slowest_pin
            incr count
            if {[string is double -strict $slack] && $slack < $worst} { set worst $slack; set worst_pin $name }
            if {[string is double -strict $slew] && $slew > $slowest} { set slowest $slew; set slowest_pin $name }
            dict set groups $group [list $count $worst $worst_pin $slowest $slowest_pin]
        }
    }
    dict for {group figures} $groups {
        lassign $figures count worst worst_pin slowest slowest_pin
        puts [format "ring links, %s, %s: %d pins, worst slack %.1f ps (%s), slowest edge %.1f ps (%s)" \
            $title $group $count $worst $worst_pin $slowest $slowest_pin]
    }
}
