"""Checks of a hand-off GDS: that it streams standalone and holds its blocks as they were signed off.

usage: check_gds.py LEVEL.gds LEVEL [--blackbox NAME.lef] [--cells KIT.gds] [--block NAME=COUNT=BLOCK.gds]
                    [--keepout NAME]

The layout must have one top cell, LEVEL, and every cell it references must be defined and hold
shapes, except the black boxes, whose layout the chip adds and whose outline is read from their LEF.
Every cell that a KIT.gds defines must be as the kit has it. Each block must be placed COUNT times
in the top cell, and every cell under it must be as in the block's own GDS: the same instances, and
on every layer the same number of shapes with the same area. With --keepout, the shapes of the
top's own cells on M1 to M6 that enter the outline of the black box NAME at any of its placements
inside the blocks are reported as open, since the chip's layout of NAME fills that outline.
"""

import argparse
import re
import sys

import klayout.db as db

KEEPOUT_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60}


def lef_size(path):
    text = open(path).read()
    found = re.search(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M | re.S)
    if not found:
        sys.exit(f"check_gds: no MACRO with a SIZE in {path}")
    return found.group(1), float(found.group(2)), float(found.group(3))


def fingerprint(layout, cell):
    """A cell's own instances, and the shape count and area (um2) of each of its layers."""
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        area = sum(shape.polygon.area() for shape in shapes.each() if shape.polygon is not None)
        layers[(info.layer, info.datatype)] = (shapes.size(), round(area * layout.dbu ** 2, 6))
    instances = sorted((instance.cell.name, str(instance.dcplx_trans), instance.size()) for instance in cell.each_inst())
    return layers, instances


def differing(layout, other, names):
    """Names of the cells that differ between two layouts, or that one of them lacks."""
    found = []
    for name in sorted(names):
        ours, theirs = layout.cell(name), other.cell(name)
        if ours is None or theirs is None or ours.is_ghost_cell() != theirs.is_ghost_cell():
            found.append(name)
        elif not ours.is_ghost_cell() and fingerprint(layout, ours) != fingerprint(other, theirs):
            found.append(name)
    return found


def under(layout, cell):
    names = {cell.name}
    for index in cell.called_cells():
        names.add(layout.cell(index).name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("level")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--keepout")
    arguments = parser.parse_args()

    failures = []
    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{arguments.level}: {arguments.gds}")
    if tops != [arguments.level]:
        failures.append(f"top cells {tops}, expected {arguments.level} alone")
    top = layout.cell(arguments.level)
    if top is None:
        sys.exit(f"check_gds: FAIL no cell {arguments.level}")
    box = top.dbbox()
    print(f"  top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")

    # Defined cells
    blackboxes = {}
    for path in arguments.blackbox:
        name, width, height = lef_size(path)
        blackboxes[name] = (width, height)
    empty = []
    for cell in layout.each_cell():
        if cell.name in blackboxes:
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            empty.append(cell.name)
    if empty:
        failures.append(f"{len(empty)} cells undefined or empty: {', '.join(sorted(empty)[:5])}")
    else:
        print("  every cell defined and holding shapes, black boxes aside")
    for name in blackboxes:
        cell = layout.cell(name)
        placed = 0 if cell is None else sum(1 for _ in cell.each_parent_inst())
        kind = "no layout" if cell is None or cell.is_empty() else "a layout"
        print(f"  black box {name}: {kind}, placed {placed} times in its parent cells")

    # Kit cells
    for path in arguments.cells:
        kit = db.Layout()
        kit.read(path)
        names = {cell.name for cell in kit.each_cell()} & {cell.name for cell in layout.each_cell()}
        wrong = differing(layout, kit, names)
        print(f"  {len(names)} cells of {path}, {len(wrong)} of them different")
        if wrong:
            failures.append(f"{len(wrong)} cells differ from {path}: {', '.join(wrong[:5])}")

    # Blocks merged in
    for spec in arguments.block:
        name, count, path = spec.split("=", 2)
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        own = db.Layout()
        own.read(path)
        own_cell = own.cell(name)
        if own_cell is None:
            sys.exit(f"check_gds: FAIL no cell {name} in {path}")
        names = under(layout, cell)
        wrong = differing(layout, own, names | under(own, own_cell))
        size = cell.dbbox()
        print(f"  block {name}: placed {placed} times, {size.width():.3f} x {size.height():.3f} um, "
              f"{len(names)} cells, {len(wrong)} of them different from {path}")
        if placed != int(count):
            failures.append(f"{name} placed {placed} times, expected {count}")
        if wrong:
            failures.append(f"{len(wrong)} cells under {name} differ from {path}: {', '.join(wrong[:5])}")

    # Keep-outs of a black box inside the blocks
    if arguments.keepout:
        name = arguments.keepout
        width, height = blackboxes[name]
        outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
        keepouts = db.Region()
        for instance in top.each_inst():
            for inner in instance.cell.each_inst():
                if inner.cell.name == name:
                    keepouts.insert(outline.transformed(inner.trans).transformed(instance.trans))
        blocks = [layout.cell(spec.split("=")[0]).cell_index() for spec in arguments.block]
        intruders = 0
        for layer, number in KEEPOUT_LAYERS.items():
            index = layout.find_layer(number, 0)
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(blocks)
            inside = db.Region(shapes) & keepouts
            for polygon in inside.each():
                box = polygon.bbox()
                print(f"  OPEN {layer} shape of the top inside a {name} keep-out, "
                      f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
                intruders += 1
        print(f"  {name} keep-outs: {keepouts.count()}, {intruders} shapes of the top on M1 to M6 inside them")
        if not keepouts.count():
            failures.append(f"no placement of {name} found")

    if failures:
        for failure in failures:
            print(f"  FAIL {failure}")
        sys.exit(1)
    print("  PASS")


if __name__ == "__main__":
    main()
