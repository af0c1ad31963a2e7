# Input capacitances of a level's late and early views at one corner, found against its netlist (OpenSTA)
#
# With the assumed driver at an input, OpenSTA times the level's own wire from the driver's
# waveform, while the view's setup and hold tables come from an edge at the pin and count the
# wire's delay and slew from there. On a long input wire the two differ by up to 12 ps at SS.
# Each input's rise and fall load, for the late view's setup and the early view's hold, is set to
# the value at which the view, driven alike, gives the netlist's slack. The views are read with
# their data inputs at 0, so the load is the pin's whole capacitance.

source $::env(HANDOFF_ROOT)/flow/handoff/cells.tcl
read_cells $::env(HANDOFF_CORNER)
read_level_libs [string tolower $::env(HANDOFF_CORNER)]
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
set ::handoff_driver 1
read_sdc $::env(HANDOFF_ROOT)/flow/handoff/compare.sdc

# Slacks through the netlist, from port_slacks.tcl
set targets [dict create]
set file [open $::env(HANDOFF_TARGETS)]
while {[gets $file line] >= 0} {
  if {[llength $line] != 6} { error "$::env(HANDOFF_TARGETS): unparsed line '$line'" }
  lassign $line name direction setup_rise setup_fall hold_rise hold_fall
  if {$direction eq "input" && $setup_rise ne "-"} {
    dict set targets $name [list $setup_rise $setup_fall $hold_rise $hold_fall]
  }
}
close $file
if {![dict size $targets]} { error "$::env(HANDOFF_TARGETS): no constrained input" }

# Setup falls and hold rises as the load grows. Every input is bisected at once, since the
# view's inputs do not load one another. OpenSTA takes a driven input's load from its net only,
# and a net's load has no edge, so rising and falling data are bisected one after the other.
set nets [dict create]
foreach name [dict keys $targets] { dict set nets $name [get_nets $name] }
set items {{rise {{max slack_max_rise 0 -1} {min slack_min_rise 2 1}}} {fall {{max slack_max_fall 1 -1} {min slack_min_fall 3 1}}}}
set found [dict create]
foreach pass $items {
  lassign $pass edge bisected
  foreach name [dict keys $targets] {
    foreach item $bisected {
      dict set low $name [lindex $item 2] 0.0
      dict set high $name [lindex $item 2] 60.0
    }
  }
  for {set step 0} {$step <= 24} {incr step} {
    foreach name [dict keys $targets] {
      foreach item $bisected {
        lassign $item min_max property column sense
        set load [expr {([dict get $low $name $column] + [dict get $high $name $column]) / 2}]
        set_load -$min_max $load [dict get $nets $name]
        dict set found $name $column $load
      }
    }
    if {$step == 24} break
    foreach name [dict keys $targets] {
      set port [get_ports $name]
      foreach item $bisected {
        lassign $item min_max property column sense
        set short [expr {$sense * ([get_property $port $property] - [lindex [dict get $targets $name] $column])}]
        if {$short < 0} {
          dict set low $name $column [dict get $found $name $column]
        } else {
          dict set high $name $column [dict get $found $name $column]
        }
      }
    }
  }

  # The slack that each load leaves against the netlist's
  foreach name [dict keys $targets] {
    set port [get_ports $name]
    foreach item $bisected {
      lassign $item min_max property column sense
      dict set found $name [expr {$column + 4}] [expr {[get_property $port $property] - [lindex [dict get $targets $name] $column]}]
    }
  }
}

set out [open $::env(HANDOFF_OUTPUT) w]
foreach name [dict keys $targets] {
  set values [lmap column {0 1 2 3 4 5 6 7} { format %.4f [dict get $found $name $column] }]
  puts $out "$name [join $values]"
}
close $out
