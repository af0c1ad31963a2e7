# Shapes for the layout picture of a routed ECO: die, cells, spares free and taken into use

read_db $::env(ECO_INPUT)
source $::env(ECO_ROOT)/flow/eco/names.tcl
eco_index
source $::env(ECO_CELLS)
set taken [lmap name $eco_cells { [eco_find Inst $name] getName }]

set block [ord::get_db_block]
set out [open $::env(ECO_SHAPES) w]
proc shape {kind box} {
  puts $::out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

shape die [$block getDieArea]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  if {$name in $taken} {
    shape taken [$inst getBBox]
  } elseif {[string match spare_* $name]} {
    shape spare [$inst getBBox]
  } else {
    shape cell [$inst getBBox]
  }
}
close $out
