#!/usr/bin/env python3
# =============================================================================
# macro_gds.py                 Macro GDS copies with their own subcell names
# =============================================================================
#
# The stream stage merges the macros' GDS files by cell name. The kit's RAM
# files use the same names for subcells that each RAM builds in its own way
# (the control, column decoder and column driver cells among them), and the
# merge lays every RAM's version of such a cell over the others. Each copy
# written here keeps its top cell, named as the macro in the LEF, and prefixes
# every other cell with that name, so that no two macros share a subcell.
#
# Usage: macro_gds.py OUT_DIR IN.gds ...   (writes OUT_DIR/<stem>.gds)

import sys
from pathlib import Path

import klayout.db as db


def uniquified(source):
    layout = db.Layout()
    layout.read(str(source))
    top = source.stem
    if not layout.has_cell(top):
        sys.exit(f"macro_gds: {source} has no cell {top}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        sys.exit(f"macro_gds: {source} has top cells {tops}, expected only {top}")
    renamed = 0
    for cell in layout.each_cell():
        if cell.name != top:
            cell.name = f"{top}__{cell.name}"
            renamed += 1
    return layout, renamed


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__ or "usage: macro_gds.py OUT_DIR IN.gds ...")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = Path(name)
        layout, renamed = uniquified(source)
        target = out / source.name
        layout.write(str(target))
        print(f"macro_gds: {source.name}: {renamed} subcells renamed, written to {target}")


if __name__ == "__main__":
    main()
