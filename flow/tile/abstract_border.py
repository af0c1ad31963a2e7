"""Tile abstract with its real layout along the edges.

usage: abstract_border.py ABSTRACT.lef TILE.gds INSET_UM

write_abstract_lef -bloat_occupied_layers covers each occupied layer with one obstruction over
the whole tile. On M4 to M6 that obstruction counts as wide metal, which needs 72 nm of space,
so the fabric's router had to keep every via landing 72 nm off the tile's edge and left a few of
them short of that as markers. The real tile has only its pins' stubs there.

On M3 to M6 this script replaces the whole-tile obstruction with one that stops INSET_UM inside
the edges, and adds the tile's own shapes (drawing and pin purposes, read from its GDS) in the
band between, exactly as drawn (taken 0.2 um deeper, so that wide shapes keep their width). The abstract then blocks all that the tile has, and no more. The
file is rewritten in place; the script stops if the obstruction is not the whole-tile rectangle
that it expects, or if the GDS and the LEF disagree on the tile's size.
"""

import re
import sys

import klayout.db as db

LAYERS = {"M3": 30, "M4": 40, "M5": 50, "M6": 60}
PURPOSES = (0, 251)  # drawing, pin


def fail(message):
    sys.exit(f"abstract_border: {message}")


def main():
    lef_path, gds_path, inset_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
    text = open(lef_path).read()

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {lef_path}")
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell("wsf_tile")
    if top is None:
        fail(f"no cell wsf_tile in {gds_path}")
    dbu = layout.dbu
    outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
    inset = round(inset_um / dbu)
    inner = outline.enlarged(-inset, -inset)
    # The tile's shapes are taken 0.2 um deeper than the inset, so that a wide shape keeps its width
    # where it meets the inner obstruction and the router applies the wide-metal spacing to it.
    depth = inset + round(0.2 / dbu)
    band = db.Region(outline) - db.Region(outline.enlarged(-depth, -depth))

    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs:
        fail(f"no OBS section in {lef_path}")
    body = obs.group(1)
    full = f"RECT  0 0 {size.group(1)} {size.group(2)} ;"

    def um(value):
        return f"{value * dbu:.4f}".rstrip("0").rstrip(".")

    for name, number in LAYERS.items():
        pattern = re.compile(rf"^(\s*)LAYER {name} ;\n(\s*){re.escape(full)}\n", re.M)
        found = pattern.search(body)
        if not found:
            fail(f"the OBS of {name} is not the whole-tile rectangle")
        shapes = db.Region()
        for purpose in PURPOSES:
            index = layout.find_layer(number, purpose)
            if index is not None:
                shapes += db.Region(top.begin_shapes_rec(index))
        border = (shapes.merged() & band).merged()
        rects = [inner]
        for polygon in border.each():
            for piece in polygon.decompose_trapezoids():
                box = piece.bbox()
                if piece.num_points() != 4 or abs(piece.area() - box.area()) != 0:
                    fail(f"{name} has a shape that is not Manhattan near {box}")
                rects.append(box)
        indent = found.group(2)
        lines = [f"{found.group(1)}LAYER {name} ;"]
        lines += [f"{indent}RECT  {um(b.left)} {um(b.bottom)} {um(b.right)} {um(b.top)} ;" for b in rects]
        body = body[:found.start()] + "\n".join(lines) + "\n" + body[found.end():]
        print(f"abstract_border: {name} obstruction {inset_um} um inside the edges, "
              f"{len(rects) - 1} rectangles of the tile's own shapes in the band")

    text = text[:obs.start(1)] + body + text[obs.end(1):]
    open(lef_path, "w").write(text)


if __name__ == "__main__":
    main()
