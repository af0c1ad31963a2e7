# Layout picture from the shapes and the DEF that picture.tcl writes
# usage: picture.py SHAPES PNG
import re
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1:3]

# Drawing order and colours: wires under cells, tiles at the back
styles = {
    "die": ("#ffffff", "#000000", 1),
    "tile": ("#d9d9d9", "#606060", 0),
    "wire:M2": ("#c6dbef", None, 0),
    "wire:M3": ("#9ecae1", None, 0),
    "wire:M4": ("#6baed6", None, 0),
    "wire:M5": ("#74c476", None, 0),
    "wire:M6": ("#fd8d3c", None, 0),
    "wire:M7": ("#9e9ac8", None, 0),
    "logic": ("#fdae6b", None, 0),
    "port": ("#31a354", None, 0),
    "flop": ("#3182bd", None, 0),
    "ring": ("#ce1256", None, 0),
    "hold": ("#000000", None, 0),
    "clock_wire": ("#e31a1c", None, 0),
    "clock": ("#a50f15", None, 0),
    "spare": ("#ff00ff", "#7a0177", 1),
}

# Spare cells are drawn 1.5 um larger all round, or a cluster is a few pixels
spare_margin = 1500

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("wsf_fabric")
layers = {}
with open(shapes_file) as shapes:
    for line in shapes:
        kind, *box = line.split()
        if kind.startswith("clock_wire"):
            kind = "clock_wire"
        if kind not in styles:
            continue
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        box = db.Box(*map(int, box))
        if kind == "spare":
            box = box.enlarged(spare_margin, spare_margin)
        top.shapes(layers[kind]).insert(box)

# Routed segments of the signal and clock nets, drawn 0.1 um wide
def routed_segments(def_file):
    in_nets = False
    net_kind = "wire"
    layer = None
    last = None
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            if line.lstrip().startswith("- "):
                net_kind = "wire"
            if "+ USE CLOCK" in line:
                net_kind = "clock_wire"
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", line)
            if not match:
                continue
            layer = match.group(1)
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
                point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                if last is not None:
                    yield net_kind, layer, last, point
                last = point

half = 50
for net_kind, layer, start, end in routed_segments(shapes_file + ".def"):
    kind = net_kind if net_kind == "clock_wire" else f"wire:{layer}"
    if kind not in styles:
        continue
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    box = db.Box(min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                 max(start[0], end[0]) + half, max(start[1], end[1]) + half)
    top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (fill, frame, width) in styles.items():
    if kind not in layers:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int((frame or fill)[1:], 16)
    props.width = width
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.set_config("text-visible", "false")
view.save_image(png_file, 1600, 780)
