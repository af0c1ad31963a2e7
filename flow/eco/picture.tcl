# Layout picture of a routed ECO: the spares taken into use and the nets routed again highlighted

source $::env(ECO_ROOT)/$::env(ECO_LOAD)
read_db $::env(ECO_INPUT)
source $::env(ECO_ROOT)/flow/eco/names.tcl
eco_index
source $::env(ECO_CELLS)
source $::env(ECO_NETS)

foreach name $eco_cells {
  gui::highlight_inst [[eco_find Inst $name] getName] 0
}
foreach name $eco_nets {
  gui::highlight_net [[eco_find Net $name] getName] 1
}
save_image -width 900 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} \
  $::env(ECO_PICTURE)
