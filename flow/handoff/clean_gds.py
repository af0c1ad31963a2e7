"""A level's stream with each block's cells exactly as in the block's own GDS.

usage: clean_gds.py IN.gds TOP OUT.gds BLOCK.gds [BLOCK.gds ...]

The fabric's stream reads the kit's cell GDS and then the tile's GDS, which holds the same kit cells
and via cells again, and the reader adds the second copy of a cell to the first. Every cell that
the tile uses then carries each shape twice. Here every cell that a BLOCK.gds defines is
overwritten by that file's layout, and the cells that TOP does not reach are dropped.
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: clean_gds.py IN.gds TOP OUT.gds BLOCK.gds [BLOCK.gds ...]")
    source, top_name, target, blocks = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    layout = db.Layout()
    layout.read(source)
    if layout.cell(top_name) is None:
        sys.exit(f"clean_gds: no cell {top_name} in {source}")

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for block in blocks:
        layout.read(block, options)

    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            layout.delete_cell_rec(cell.cell_index())
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        sys.exit(f"clean_gds: top cells {tops} after the merge")
    layout.write(target)
    print(f"clean_gds: {top_name} with the cells of {len(blocks)} blocks from their own GDS")


if __name__ == "__main__":
    main()
