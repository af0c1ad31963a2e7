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
