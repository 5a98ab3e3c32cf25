#!/usr/bin/env python3
# =============================================================================
# antenna_markers.py           Markers of the strict antenna deck, judged
# =============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Property that each cumulative metal rule of the deck compares
CUMULATIVE = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
LAST_RULE = "Ant.i"


def fail(message):
    sys.exit(f"antenna_markers: {message}")


def markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    rules = [name.text for name in root.findall("./categories/category/name")]
    if LAST_RULE not in rules:
        fail(f"{path} holds no rule {LAST_RULE}, so the deck did not run to its end")

    for item in root.findall("./items/item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.findall("./values/value")]
        ratios = {}
        centre = None
        for text in values:
            found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if found:
                ratios[found.group(1)] = float(found.group(2))
            elif text.startswith("polygon: "):
                points = [tuple(map(float, pair.split(","))) for pair in text[10:-1].split(";")]
                xs, ys = zip(*points)
                centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        if centre is None:
            fail(f"a marker of {rule} has no polygon")
        yield rule, item.findtext("cell", ""), centre, ratios


def ratio_of(rule, ratios):
    layer = rule.removeprefix("Ant.b_")
    if layer == rule or layer not in CUMULATIVE:
        return None
    name = CUMULATIVE[layer]
    if name not in ratios:
        fail(f"a marker of {rule} carries no {name}")
    return ratios[name]


def main():
    parser = argparse.ArgumentParser(description="Judge the strict antenna deck's markers.")
    parser.add_argument("lyrdb")
    parser.add_argument("report")
    parser.add_argument("--standing", type=float, required=True,
                        help="largest cumulative metal ratio that may stand")
    args = parser.parse_args()

    rows = []
    over = 0
    gates = set()
    for rule, cell, (x, y), ratios in markers(args.lyrdb):
        ratio = ratio_of(rule, ratios)
        stands = ratio is not None and ratio <= args.standing
        over += not stands
        gates.add((cell, round(x, 2), round(y, 2)))
        shown = "-" if ratio is None else f"{ratio:.1f}"
        rows.append(f"{rule:<18} {cell:<40} {x:>10.2f} {y:>10.2f} {shown:>8}  {'stands' if stands else 'over'}")

    summary = (f"{len(rows)} markers on {len(gates)} gate polygons, {over} over the ratio "
               f"of {args.standing:g} that may stand")
    header = f"{'rule':<18} {'cell':<40} {'x (um)':>10} {'y (um)':>10} {'ratio':>8}  verdict"
    Path(args.report).write_text("\n".join([summary, "", header, *sorted(rows)]) + "\n")
    print(summary)
    for row in sorted(rows):
        if row.endswith("over"):
            print(row)
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
