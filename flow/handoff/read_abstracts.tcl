# The hand-off abstracts as OpenROAD reads them, beside the kit's technology LEF

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
  set name [file rootname [file tail $lef]]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "$lef holds no macro $name" }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layers {}
  foreach box [$master getObstructions] { dict incr layers [[$box getTechLayer] getName] }
  puts [format "read_abstracts: %s %.3f x %.3f um, %d pins, obstructions on %s" $name \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [llength [$master getMTerms]] [join [dict keys $layers] ", "]]
}
