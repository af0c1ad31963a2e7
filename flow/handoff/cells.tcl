# ASAP7 cell timing at one corner (SS, TT or FF), every Vt, for OpenSTA sessions

proc read_cells {corner {scene ""}} {
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set scope [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty {*}$scope $nldm/asap7sc7p5t_[format $group $vt $corner]
    }
  }
}

# A level's own Liberty files at one corner (ss, tt or ff): HANDOFF_LIBS names plain views and
# HANDOFF_BLOCKS hardened blocks, whose early view times hold and late view setup. CORNER in a
# name stands for the corner.
proc read_level_libs {corner {scene ""}} {
  set scope [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach pattern [expr {[info exists ::env(HANDOFF_LIBS)] ? $::env(HANDOFF_LIBS) : {}}] {
    read_liberty {*}$scope [string map [list CORNER $corner] $pattern]
  }
  foreach pattern [expr {[info exists ::env(HANDOFF_BLOCKS)] ? $::env(HANDOFF_BLOCKS) : {}}] {
    set base [string map [list CORNER $corner] $pattern]
    read_liberty {*}$scope -max ${base}_late.lib
    read_liberty {*}$scope -min ${base}_early.lib
  }
}
