# Layout picture of a routed ECO: the changed nets' wires and the held nets routed again over the
# cells, the spares taken into use drawn larger
# usage: picture.py SHAPES DEF CHANGES ROUTED PNG
import re
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, def_file, changes_file, routed_file, png_file = sys.argv[1:6]


def net_list(path):
    """Names in the eco_nets list of a change or route list."""
    text = open(path).read()
    body = re.search(r'set eco_nets \{(.*?)\n\}', text, re.S).group(1)
    return {name.replace('\\', '') for name in re.findall(r'\{([^{}]*)\}', body)}


changed = net_list(changes_file)
routed = net_list(routed_file)

# Drawing order and colours
styles = {
    "die": ("#ffffff", "#000000", 1),
    "cell": ("#e0e0e0", None, 0),
    "spare": ("#c9a0dc", None, 0),
    "taken": ("#d4007f", "#7a0177", 1),
    "held": ("#f28e2b", None, 0),
    "changed": ("#1f5fbf", None, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(styles)}
with open(shapes_file) as shapes:
    for line in shapes:
        kind, *box = line.split()
        box = db.Box(*map(int, box))
        # A spare is a few pixels wide, so one taken into use is drawn 0.6 um larger all round
        if kind == "taken":
            box = box.enlarged(600, 600)
        top.shapes(layers[kind]).insert(box)

# Routed segments of the nets that the ECO routed, drawn 0.15 um wide
half = 75
in_nets = False
kind = None
with open(def_file) as lines:
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            name = start.group(1).replace("\\", "")
            kind = "changed" if name in changed else "held" if name in routed else None
        if kind is None:
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", line)
        if not match:
            continue
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
            point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            if last is not None:
                top.shapes(layers[kind]).insert(db.Box(min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                                       max(last[0], point[0]) + half, max(last[1], point[1]) + half))
            last = point

view = lay.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (fill, frame, width) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int((frame or fill)[1:], 16)
    props.width = width
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 900)
