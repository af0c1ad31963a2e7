# Rehearsal ECO of the fabric: the IDLE_HOLD register of eco/wsf_fabric_idle_hold.patch, made in
# metal on the spare cells of the routed fabric (make eco-rehearsal ECO=wsf_fabric_idle_hold)
include = ["signoff/wsf_fabric.limits.toml", "flow/fabric/power_sources.toml", "signoff/wsf_fabric.settings.toml"]
design = "build/eco/wsf_fabric_idle_hold/src/design.json"
patience = 4

[files]
synth = "build/eco/wsf_fabric_idle_hold/synth/1_synth.v"
odb = "build/eco/wsf_fabric_idle_hold/route/eco.odb"
gds = "build/eco/wsf_fabric_idle_hold/route/eco.gds"

# The tile that the base holds, with its views as they were copied beside the base
[[macro]]
name = "wsf_tile"
lef = "build/eco/wsf_fabric_idle_hold/base/wsf_tile.lef"
gds = "build/eco/wsf_fabric_idle_hold/base/tile/6_final.gds"
lib = { slow = "build/eco/wsf_fabric_idle_hold/base/tile/wsf_tile_ss.lib", typical = "build/eco/wsf_fabric_idle_hold/base/tile/wsf_tile_tt.lib", fast = "build/eco/wsf_fabric_idle_hold/base/tile/wsf_tile_ff.lib" }

# Metal only: every cell of the routed base where it was, and the pins and outline as they were
[frozen]
start = "build/eco/wsf_fabric_idle_hold/base/6_final.odb"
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
