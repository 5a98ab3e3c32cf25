# =============================================================================
# route_detour.py              Global-route detours of short nets
# =============================================================================
#
# Run as: openroad -python -no_splash -exit scripts/route_detour.py --level LEVEL
#         --db 5_2_groute.odb --settings flow/LEVEL/route.cfg
#         [--ratio TIMES] [--excess UM] [--most ROWS]

import argparse
import bisect
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_checks"))
from common import SUPPLY, microns, open_block, run  # noqa: E402
import settings  # noqa: E402


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Pins and guides
# -----------------------------------------------------------------------------
def pin_points(net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = box.xCenter(), box.yCenter()
        points.append((x, y))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append((box.xCenter(), box.yCenter()))
    return points


# A guide that crosses a gcell line is wire and counts its longer side, as the
# router's own wire length does (GRT-0237). A guide inside one gcell is a via
# or a pin access and counts nothing.
def guide_length(guides, lines_x, lines_y):
    length = 0
    for guide in guides:
        box = guide.getBox()
        crossed_x = bisect.bisect_left(lines_x, box.xMax()) - bisect.bisect_right(lines_x, box.xMin())
        crossed_y = bisect.bisect_left(lines_y, box.yMax()) - bisect.bisect_right(lines_y, box.yMin())
        if crossed_x > 0 or crossed_y > 0:
            length += max(box.dx(), box.dy())
    return length


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# -----------------------------------------------------------------------------
# Nets
# -----------------------------------------------------------------------------
def measure(block):
    grid = block.getGCellGrid()
    lines_x = sorted(grid.getGridX()) if grid is not None else []
    lines_y = sorted(grid.getGridY()) if grid is not None else []
    if len(lines_x) < 2 or len(lines_y) < 2:
        raise CannotRun("the database holds no gcell grid, so no global route")

    nets = []
    unrouted = []
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        points = pin_points(net)
        if len(points) < 2:
            continue
        guides = list(net.getGuides())
        if not guides:
            unrouted.append(net.getName())
            continue
        pins = bounds([(x, y, x, y) for x, y in points])
        nets.append({
            "name": net.getName(),
            "clock": net.getSigType() == "CLOCK",
            "pins": len(points),
            "half_perimeter": microns(block, pins[2] - pins[0] + pins[3] - pins[1]),
            "length": microns(block, guide_length(guides, lines_x, lines_y)),
            "box": [microns(block, value) for value in
                    bounds([(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                            for box in (guide.getBox() for guide in guides)])],
        })
    if not nets:
        raise CannotRun("the database holds no global route: no net has guides")
    gcell = microns(block, lines_x[1] - lines_x[0])
    return nets, unrouted, gcell


def ratio_text(net):
    if net["half_perimeter"] == 0:
        return "inf"
    return f"{net['length'] / net['half_perimeter']:.2f}"


def table(title, nets, most):
    width = max([len(net["name"]) for net in nets[:most]] + [3])
    print()
    print(f"{title}: {len(nets)}, detours first, by length over the pins' half-perimeter")
    print(f"{'net':<{width}}  {'pins':>5}  {'half-perimeter':>14}  {'guides':>8}  {'ratio':>6}  "
          f"{'over':>8}  {'guide box, um':<31}  verdict")
    for net in nets[:most]:
        x0, y0, x1, y1 = net["box"]
        box = f"{x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"
        print(f"{net['name']:<{width}}  {net['pins']:>5}  {net['half_perimeter']:>14.1f}  "
              f"{net['length']:>8.1f}  {ratio_text(net):>6}  {net['excess']:>8.1f}  {box:<31}  "
              f"{'detour' if net['detour'] else ''}")
    hidden = sum(net["detour"] for net in nets[most:])
    if hidden:
        print(f"... {hidden} more detours")


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--ratio", type=float)
    parser.add_argument("--excess", type=float)
    parser.add_argument("--most", type=int, default=12)
    args = parser.parse_args()

    try:
        cfg = settings.Settings(*args.settings)
        ratio = args.ratio if args.ratio is not None else cfg.number("DETOUR_RATIO")
        excess = args.excess if args.excess is not None else cfg.number("DETOUR_EXCESS")
    except settings.SettingsError as error:
        print(f"FAIL  {error}")
        return 2
    if ratio < 1 or excess < 0:
        print(f"FAIL  the ratio must be at least 1 and the excess at least 0 um, not {ratio:g} and {excess:g}")
        return 2

    _, block = open_block(args.db, args.level)
    try:
        nets, unrouted, gcell = measure(block)
    except CannotRun as error:
        print(f"FAIL  {args.db}: {error}")
        return 2
    for net in nets:
        net["excess"] = net["length"] - net["half_perimeter"]
        net["detour"] = net["length"] > ratio * net["half_perimeter"] and net["excess"] > excess
    nets.sort(key=lambda net: (not net["detour"], -net["excess"]))

    # Clock nets are held to the same limits and listed apart. The trunk's
    # nets are long, but their buffers span them, so their ratios stay near 1.
    signal = [net for net in nets if not net["clock"]]
    clock = [net for net in nets if net["clock"]]
    print(f"route detours of {args.level} in {args.db}")
    print(f"{len(nets)} routed nets ({len(signal)} signal, {len(clock)} clock), gcell {gcell:.1f} um")
    print(f"a net detours when its guides exceed {ratio:g} times its pins' half-perimeter "
          f"and that by more than {excess:g} um")
    table("signal nets", signal, args.most)
    table("clock nets", clock, args.most)
    print()

    status = 0
    if unrouted:
        print(f"FAIL  nets with two or more pins and no guides: {len(unrouted)}, first {unrouted[0]}")
        status = 1
    detours = [net for net in nets if net["detour"]]
    if detours:
        worst = detours[0]
        print(f"FAIL  {len(detours)} nets detour ({sum(not net['clock'] for net in detours)} signal, "
              f"{sum(net['clock'] for net in detours)} clock), worst {worst['name']}: "
              f"{worst['length']:.1f} um of guides on a half-perimeter of {worst['half_perimeter']:.1f} um")
        status = 1
    if status == 0:
        worst = nets[0]
        print(f"PASS  no net detours, largest excess {worst['excess']:.1f} um on {worst['name']} "
              f"({ratio_text(worst)} times its half-perimeter)")
    return status


run("route detour check", main)
