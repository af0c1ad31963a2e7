"""A block's abstract with the keep-out of a black box inside it obstructed on M1 to M6.

usage: abstract_keepout.py BLOCK.lef BLOCK.def BLACKBOX.lef OUT.lef

The block's GDS holds no layout of the black box, and its abstract obstructs only the block's own
shapes in the band along its edges, so where the black box meets an edge the abstract leaves that
band open. The chip's layout of the black box fills its outline on M1 to M6, so the outline, at its
place in BLOCK.def, is added to the obstructions of every one of those layers.
"""

import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]


def fail(message):
    sys.exit(f"abstract_keepout: {message}")


def main():
    if len(sys.argv) != 5:
        fail("usage: abstract_keepout.py BLOCK.lef BLOCK.def BLACKBOX.lef OUT.lef")
    block_path, def_path, blackbox_path, out_path = sys.argv[1:]
    blackbox = open(blackbox_path).read()
    found = re.search(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", blackbox, re.M | re.S)
    if not found:
        fail(f"no MACRO with a SIZE in {blackbox_path}")
    name, width, height = found.group(1), float(found.group(2)), float(found.group(3))

    units, places = None, []
    with open(def_path) as lines:
        for line in lines:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
            match = re.match(rf"\s*-\s+(\S+)\s+{re.escape(name)}\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                places.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if units is None or len(places) != 1:
        fail(f"{def_path}: {len(places)} placements of {name}, one expected")
    instance, x, y, orient = places[0]
    if orient not in ("N", "S", "FN", "FS"):
        width, height = height, width
    left, bottom = x / units, y / units
    rect = f"RECT  {left:g} {bottom:g} {left + width:g} {bottom + height:g} ;"

    text = open(block_path).read()
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs:
        fail(f"no OBS section in {block_path}")
    body = obs.group(1)
    for layer in LAYERS:
        pattern = re.compile(rf"^(\s*)LAYER {layer} ;\n", re.M)
        match = pattern.search(body)
        if match:
            body = body[:match.end()] + f"{match.group(1)} {rect}\n" + body[match.end():]
        else:
            body += f"    LAYER {layer} ;\n     {rect}\n"
    text = text[:obs.start(1)] + body + text[obs.end(1):]
    open(out_path, "w").write(text)
    print(f"abstract_keepout: {instance} ({name}) at ({left:g}, {bottom:g}), {width:g} x {height:g} um, "
          f"obstructed on {', '.join(LAYERS)}")


if __name__ == "__main__":
    main()
