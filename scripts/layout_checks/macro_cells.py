# =============================================================================
# macro_cells.py               Macros in a GDS equal to the kit's GDS
# =============================================================================
#
# Run as: $PYTHON_EXE scripts/layout_checks/macro_cells.py --gds LAYOUT.gds
#         --kit-gds MACRO.gds [MACRO.gds ...]
#
# The stream merges GDS files by cell name, and the kit's RAM files give
# subcells of different RAMs the same names. Each macro cell of the layout
# must hold the shapes of its kit file's top cell, which is named as the file.
# The shapes are compared per layer, by area and by count. A merge that lays
# two versions of a subcell with the same geometry over each other leaves the
# XOR empty, so only the count shows it.

import argparse
import os
import sys
import time

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import Report, run  # noqa: E402


def read_gds(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} does not exist")
    layout = kdb.Layout()
    layout.read(path)
    return layout


def shape_counts(layout, cell):
    """Shapes per GDS layer under a cell as if flat, from how often each subcell is placed."""
    placed = {cell.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in placed:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + placed[index] * instance.cell_inst.size()

    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = sum(layout.cell(index).shapes(layer).size() * times for index, times in placed.items())
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def xor_areas(kit, kit_cell, layout, cell, keys):
    """XOR area in um2 per GDS layer, on hierarchical regions."""
    store = kdb.DeepShapeStore()
    areas = {}
    for key in keys:
        ours = kdb.Region(cell.begin_shapes_rec(layout.find_layer(*key)), store)
        theirs = kdb.Region(kit_cell.begin_shapes_rec(kit.find_layer(*key)), store)
        areas[key] = (ours ^ theirs).area() * layout.dbu * layout.dbu
    return areas


def compare(layout, kit_path):
    # Kit macro
    name = os.path.splitext(os.path.basename(kit_path))[0]
    kit = read_gds(kit_path)
    kit_cell = kit.cell(name)
    if kit_cell is None:
        raise ValueError(f"{kit_path} has no cell {name}")
    if not kit_cell.is_top():
        raise ValueError(f"{kit_path} places {name} inside another cell")
    kit_counts = shape_counts(kit, kit_cell)
    if not kit_counts:
        raise ValueError(f"{kit_path} holds no shapes under {name}")

    # Macro cell and its placements
    cell = layout.cell(name)
    if cell is None:
        return name, [f"no cell {name} in the layout"], ""
    placements = sum(parent.inst().size() for parent in cell.each_parent_inst())
    if not placements:
        return name, [f"{name} is in the layout but not placed"], ""
    if abs(layout.dbu - kit.dbu) > 1e-9:
        return name, [f"database unit {layout.dbu} um, the kit's is {kit.dbu} um"], ""

    # Layers, counts and XOR
    counts = shape_counts(layout, cell)
    shared = sorted(set(counts) & set(kit_counts))
    areas = xor_areas(kit, kit_cell, layout, cell, shared)
    problems = []
    for key in sorted(set(counts) | set(kit_counts)):
        label = f"{key[0]}/{key[1]}"
        if key not in kit_counts:
            problems.append(f"{label} only in the layout ({counts[key]} shapes)")
        elif key not in counts:
            problems.append(f"{label} only in the kit GDS ({kit_counts[key]} shapes)")
        else:
            differences = [f"XOR {areas[key]:.6g} um2"] if areas[key] else []
            if counts[key] != kit_counts[key]:
                differences.append(f"{counts[key]} shapes against {kit_counts[key]} in the kit GDS")
            if differences:
                problems.append(f"{label} {', '.join(differences)}")
    summary = f"{len(kit_counts)} layers and {sum(kit_counts.values())} shapes, {placements} placed"
    return name, problems, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--kit-gds", required=True, nargs="+")
    args = parser.parse_args()

    layout = read_gds(args.gds)
    if not layout.top_cells() or all(cell.bbox().empty() for cell in layout.top_cells()):
        raise ValueError(f"{args.gds} holds no shapes")

    report = Report(f"macro cell check of {os.path.basename(args.gds)}")
    for kit_path in args.kit_gds:
        start = time.time()
        name, problems, summary = compare(layout, kit_path)
        detail = ", ".join(part for part in (summary, f"{time.time() - start:.1f} s") if part)
        report.item(f"{name} equal to the kit GDS ({detail})", problems)
    return report.status()


if __name__ == "__main__":
    run("macro cell check", main)
