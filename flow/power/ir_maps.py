#!/usr/bin/env python3
"""Static IR maps of the tile, the fabric and their sum at each tile placement, at a multiple of the virus power."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "signoff" / "checks"))
import ir_levels  # noqa: E402

# 5x7 glyphs, one hex row of five bits each, top row first
GLYPHS = {
    "A": "0E 11 11 1F 11 11 11", "B": "1E 11 11 1E 11 11 1E", "C": "0E 11 10 10 10 11 0E",
    "D": "1E 11 11 11 11 11 1E", "E": "1F 10 10 1E 10 10 1F", "F": "1F 10 10 1E 10 10 10",
    "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11", "I": "0E 04 04 04 04 04 0E",
    "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1F",
    "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0E 11 11 11 11 11 0E",
    "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D", "R": "1E 11 11 1E 14 12 11",
    "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0E",
    "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A", "X": "11 11 0A 04 0A 11 11",
    "Y": "11 11 0A 04 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C", " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0C 0C",
    ",": "00 00 00 00 0C 04 08", ":": "00 0C 0C 00 0C 0C 00", "(": "02 04 08 08 08 04 02",
    ")": "08 04 02 02 02 04 08", "%": "18 19 02 04 08 13 03", "_": "00 00 00 00 00 00 1F",
    "-": "00 00 00 1F 00 00 00", "/": "00 01 02 04 08 10 00", "=": "00 00 1F 00 1F 00 00",
    "+": "00 04 04 1F 04 04 00", "$": "04 0F 14 0E 05 1E 04", "[": "0E 08 08 08 08 08 0E", "]": "0E 02 02 02 02 02 0E",
}
BACKGROUND = (40, 40, 40)
PAPER = (255, 255, 255)
INK = (0, 0, 0)


class Failed(Exception):
    pass


class Canvas:
    def __init__(self, width, height, fill):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(fill) * (width * height))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            start = (y * self.width + x) * 3
            self.pixels[start:start + 3] = bytes(rgb)

    def box(self, left, top, right, bottom, rgb):
        for y in range(max(0, top), min(self.height, bottom + 1)):
            for x in range(max(0, left), min(self.width, right + 1)):
                self.put(x, y, rgb)

    def frame(self, left, top, right, bottom, rgb):
        for x in range(left, right + 1):
            self.put(x, top, rgb)
            self.put(x, bottom, rgb)
        for y in range(top, bottom + 1):
            self.put(left, y, rgb)
            self.put(right, y, rgb)

    def text(self, x, y, words, rgb, size):
        for character in words.upper():
            glyph = GLYPHS.get(character)
            if glyph is None:
                raise Failed(f"no glyph for '{character}' in '{words}'")
            for row, bits in enumerate(int(value, 16) for value in glyph.split()):
                for column in range(5):
                    if bits >> (4 - column) & 1:
                        self.box(x + column * size, y + row * size, x + column * size + size - 1, y + row * size + size - 1, rgb)
            x += 6 * size
        return x

    def write(self, path, note):
        ir_levels.write_png(path, self.width, self.height, self.pixels, note)


def draw(path, nodes, area, title, pixels_per_um, outlines=(), tiles=()):
    """nodes: [(instance, x, y, drop in V)]; the colour scale runs from 0 to the map's worst drop."""
    left, bottom, right, top = area
    size = 2 if (right - left) * pixels_per_um >= 500 else 1
    line = 10 * size
    head = 3 * line + 8
    plot_width = math.ceil((right - left) * pixels_per_um) + 1
    plot_height = math.ceil((top - bottom) * pixels_per_um) + 1
    width = max(plot_width, 64 * 6 * size) + 20
    height = head + plot_height + 12 + 16 * size + line + 10
    canvas = Canvas(width, height, PAPER)
    origin_x, origin_y = 10, head

    def at(x, y):
        return origin_x + round((x - left) * pixels_per_um), origin_y + plot_height - 1 - round((y - bottom) * pixels_per_um)

    worst = max(nodes, key=lambda node: node[3])
    scale = worst[3] if worst[3] > 0 else 1.0
    canvas.box(origin_x, origin_y, origin_x + plot_width - 1, origin_y + plot_height - 1, BACKGROUND)
    best = {}
    spot = max(1, round(pixels_per_um / 3))
    for name, x, y, drop in nodes:
        reach = round(3 * pixels_per_um) if name in tiles else spot
        column, row = at(x, y)
        for py in range(row - reach, row + reach + 1):
            for px in range(column - reach, column + reach + 1):
                if origin_x <= px < origin_x + plot_width and origin_y <= py < origin_y + plot_height:
                    if best.get((px, py), -1.0) < drop:
                        best[px, py] = drop
    for (px, py), drop in best.items():
        canvas.put(px, py, ir_levels.colour(drop / scale))
    for label, (x0, y0, x1, y1) in outlines:
        a, b = at(x0, y1)
        c, d = at(x1, y0)
        canvas.frame(a, b, c, d, (200, 200, 200))
        canvas.box(a + 1, b + 1, a + 6 * len(label) + 4, b + 10, PAPER)
        canvas.text(a + 3, b + 2, label, INK, 1)

    # Worst point: a ring and a cross, white on black
    column, row = at(worst[1], worst[2])
    for radius, rgb in ((9 * size, INK), (8 * size, PAPER), (7 * size, INK)):
        for step in range(360):
            angle = math.radians(step)
            canvas.put(column + round(radius * math.cos(angle)), row + round(radius * math.sin(angle)), rgb)
    for offset in range(-12 * size, 12 * size + 1):
        if abs(offset) > 3:
            canvas.put(column + offset, row, PAPER)
            canvas.put(column, row + offset, PAPER)

    canvas.text(10, 6, title, INK, size)
    where = f"worst {worst[3] * 1e3:.3f} mV at ({worst[1]:.2f}, {worst[2]:.2f}) um, {worst[0]}"
    if len(where) * 6 * size > width - 20:
        where = f"worst {worst[3] * 1e3:.3f} mV at ({worst[1]:.2f}, {worst[2]:.2f}) um"
    canvas.text(10, 6 + line, where, INK, size)
    canvas.text(10, 6 + 2 * line, f"{pixels_per_um:g} px/um, lower left ({left:g}, {bottom:g}) um", INK, size)

    # Scale bar with ticks from 0 to the worst drop
    bar_top = origin_y + plot_height + 12
    bar_width = plot_width
    for px in range(bar_width):
        rgb = ir_levels.colour(px / max(1, bar_width - 1))
        for py in range(bar_top, bar_top + 12 * size):
            canvas.put(origin_x + px, py, rgb)
    for step in range(5):
        px = origin_x + round(step / 4 * (bar_width - 1))
        for py in range(bar_top + 12 * size, bar_top + 15 * size):
            canvas.put(px, py, INK)
        label = f"{scale * step / 4 * 1e3:.3f}" + (" mV" if step == 4 else "")
        start = min(max(px - len(label) * 3 * size, 2), width - len(label) * 6 * size - 2)
        canvas.text(start, bar_top + 16 * size, label, INK, size)
    canvas.write(path, f"{title}; {where}; colour scale 0 to {scale * 1e3:.3f} mV")
    return worst


def read_def(path, block=None, size=None):
    """The die (x0, y0, x1, y1) in um and, given a block, {instance: (x0, y0, x1, y1, orientation)} of its copies."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failed(f"missing {path}")
    units = die = None
    found = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\s*", line)
                if not corners or units is None:
                    raise Failed(f"{path}: unparsed {line.strip()}")
                die = tuple(int(value) / units for value in corners.groups())
                if block is None:
                    return die, found
            elif block and (match := re.match(rf"\s*-\s+(\S+)\s+{block}\s+\+\s+(?:FIXED|PLACED)\s+"
                                               rf"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;", line)):
                if units is None:
                    raise Failed(f"{path}: a component comes before UNITS")
                x, y = int(match[2]) / units, int(match[3]) / units
                if match[4] not in ("N", "S", "FN", "FS"):
                    raise Failed(f"{path}: {match[1]} is placed {match[4]}, which this map does not turn")
                found[match[1]] = (x, y, x + size[0], y + size[1], match[4])
            elif line.startswith("END COMPONENTS"):
                break
    if die is None:
        raise Failed(f"{path}: no DIEAREA")
    if block and not found:
        raise Failed(f"{path}: no placed {block}")
    return die, found


def placed(x, y, box, size):
    x0, y0, _, _, orientation = box
    width, height = size
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    return x0 + x, y0 + y


def write_table(path, header, rows):
    with open(path, "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(header)
        table.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", type=Path, required=True, help="the tile's sign-off run folder")
    parser.add_argument("--fabric", type=Path, required=True, help="the fabric's sign-off run folder")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    tile_mw, corner, supply = ir_levels.read_report(args.tile)
    fabric_mw, fabric_corner, fabric_supply = ir_levels.read_report(args.fabric)
    if corner != fabric_corner or abs(supply - fabric_supply) > 1e-3:
        raise Failed(f"the tile's drop is at {corner} ({supply:.3f} V) and the fabric's at {fabric_corner} ({fabric_supply:.3f} V)")
    powers, listed = ir_levels.placement_power(args.fabric, tile_mw)
    tile_area, _ = read_def(args.tile / "layout" / "final.def")
    tile_size = (tile_area[2] - tile_area[0], tile_area[3] - tile_area[1])
    fabric_area, boxes = read_def(args.fabric / "layout" / "final.def", "wsf_tile", tile_size)
    if sorted(boxes) != sorted(ir_levels.TILES):
        raise Failed(f"the fabric places {sorted(boxes)}, not {ir_levels.TILES}")
    args.out.mkdir(parents=True, exist_ok=True)
    scale = args.scale
    summary = [f"static drop at {scale:g} times the virus power, {corner} ({supply:.2f} V), ideal sources; "
               f"tile {tile_mw * scale:.3f} mW over its own pins, fabric {fabric_mw * scale:.3f} mW from the bumps; "
               f"placements from {'the fabric power report' if listed else 'the tile run alone'}",
               f"{'map':24} {'rail':4} {'worst mV':>9} {'share':>7}  where"]
    outlines = [(name, box[:4]) for name, box in sorted(boxes.items())]

    for rail in ir_levels.RAILS:
        tile_rows = ir_levels.read_voltages(args.tile / "ir" / f"{rail}.voltage.csv")
        fabric_rows = ir_levels.read_voltages(args.fabric / "ir" / f"{rail}.voltage.csv")
        tile_nodes = [(name, x, y, ir_levels.drop_of(rail, volts, supply) * scale) for name, x, y, volts in tile_rows]
        fabric_nodes = [(name, x, y, ir_levels.drop_of(rail, volts, supply) * scale) for name, x, y, volts in fabric_rows]

        # Each level on its own
        for level, nodes, area, pixels in (("wsf_tile", tile_nodes, tile_area, 8), ("wsf_fabric", fabric_nodes, fabric_area, 3)):
            write_table(args.out / f"{level}.{rail}.csv", ["instance", "x_um", "y_um", "drop_mv"],
                        [(name, f"{x:.4f}", f"{y:.4f}", f"{drop * 1e3:.4f}") for name, x, y, drop in nodes])
            title = f"{level} {rail}, static drop at {scale:g}x the virus power"
            worst = draw(args.out / f"{level}.{rail}.png", nodes, area, title, pixels,
                         outlines if level == "wsf_fabric" else (), ir_levels.TILES)
            summary.append(f"{level:24} {rail:4} {worst[3] * 1e3:9.3f} {worst[3] / supply * 100:6.3f}%  "
                           f"{worst[0]} ({worst[1]:.3f}, {worst[2]:.3f})")

        # Both levels at each placement: the fabric's worst drop at the tile's pins under the tile's own map,
        # the tile's drop scaled by the placement's power, as the levels check adds them
        sums, rows = [], []
        for tile in ir_levels.TILES:
            pins = [node for node in fabric_nodes if node[0] == tile]
            if not pins:
                raise Failed(f"missing the power pins of {tile} in {args.fabric / 'ir' / f'{rail}.voltage.csv'}")
            under = max(node[3] for node in pins)
            ratio = powers[tile] / tile_mw
            for name, x, y, drop in tile_nodes:
                fx, fy = placed(x - tile_area[0], y - tile_area[1], boxes[tile], tile_size)
                total = under + drop * ratio
                sums.append((f"{tile}/{name}", fx, fy, total))
                rows.append((tile, name, f"{fx:.4f}", f"{fy:.4f}", f"{under * 1e3:.4f}", f"{drop * ratio * 1e3:.4f}", f"{total * 1e3:.4f}"))
            best = max(sums[-len(tile_nodes):], key=lambda node: node[3])
            summary.append(f"{'levels at ' + tile:24} {rail:4} {best[3] * 1e3:9.3f} {best[3] / supply * 100:6.3f}%  "
                           f"{best[0]} ({best[1]:.3f}, {best[2]:.3f})")
        write_table(args.out / f"levels.{rail}.csv",
                    ["placement", "instance", "x_um", "y_um", "fabric_mv", "tile_mv", "drop_mv"], rows)
        outside = [node for node in fabric_nodes if node[0] not in ir_levels.TILES]
        worst = draw(args.out / f"levels.{rail}.png", sums + outside, fabric_area,
                     f"wsf_fabric {rail} with its tiles, static drop at {scale:g}x the virus power", 3, outlines)
        summary.append(f"{'levels':24} {rail:4} {worst[3] * 1e3:9.3f} {worst[3] / supply * 100:6.3f}%  "
                       f"{worst[0]} ({worst[1]:.3f}, {worst[2]:.3f})")

    (args.out / "ir.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except (Failed, ir_levels.Failed) as error:
        print(f"FAIL ir-maps: {error}")
        sys.exit(1)
