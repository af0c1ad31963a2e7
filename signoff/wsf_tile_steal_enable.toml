# Rehearsal ECO of the tile: the STEAL_ENABLE register of eco/wsf_tile_steal_enable.patch, made in
# metal on the spare cells of the routed tile (make eco-rehearsal)
include = ["signoff/wsf_tile.limits.toml", "signoff/wsf_tile.settings.toml"]
design = "build/eco/wsf_tile_steal_enable/src/design.json"
patience = 3

[files]
synth = "build/eco/wsf_tile_steal_enable/synth/1_synth.v"
odb = "build/eco/wsf_tile_steal_enable/route/eco.odb"
gds = "build/eco/wsf_tile_steal_enable/route/eco.gds"

# Metal only: every cell of the routed base where it was, and the pins and outline as they were.
# A spare flop taken into use keeps its name, and equiv pairs it with its register.
[frozen]
start = "build/eco/wsf_tile_steal_enable/base/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
