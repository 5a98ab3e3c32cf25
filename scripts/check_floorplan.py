# =============================================================================
# check_floorplan.py           Floorplan, pin, layer and scan targets of a level
# =============================================================================
#
# Run as: openroad -python -exit scripts/check_floorplan.py --level LEVEL
#         --db STAGE.odb --settings FILE... [--pins VIEW]
#
# Utilization is standard-cell area over the core less the footprints of macros
# and tiles and their halos (placement blockages count as halos). The tile is
# resized in steps of 10 um of width, and one step moves its utilization by
# 58 x 10 / 430 = 1.35 points, so 1.5 points is allowed before the outline must
# move a step. The top's free area moves in steps of 5 um of the channel under
# the 2,650 um RAM strip (13,000 um2, one point), so two points are allowed.

import argparse
import os
import re
import sys
import traceback

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import settings  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_checks"))
from common import read_pin_view  # noqa: E402

TARGETS = {
    "vrx_tile": {
        "utilization": 58.0, "tolerance": 1.5,
        "signal_top": "Metal4", "supply_top": "Metal5",
        "side_layer": "Metal3",
        "groups": ["smp", "cof", "dcn", "err", "scan"],
        "north": {"core_clk", "rst_n", "scan_en", "test_mode", "tile_mode"},
    },
    "vrx_slice": {
        "utilization": 52.0, "tolerance": 2.0,
        "signal_top": "TopMetal1", "supply_top": "TopMetal1",
        "tiles": 6, "channel": (10.0, 20.0),
        "rams": {"cof_ram": ("RM_IHPSG13_1P_2048x64_c2_bm_bist", 4, "R90", "east"),
                 "err_ram": ("RM_IHPSG13_1P_256x48_c2_bm_bist", 3, "MX", "north"),
                 "bits_ram": ("RM_IHPSG13_1P_256x32_c2_bm_bist", 1, "MX", "north")},
    },
}
SUPPLY = ("POWER", "GROUND")


class Check:
    def __init__(self):
        self.failed = 0

    def item(self, title, problems, notes=()):
        if problems:
            self.failed += 1
            print(f"FAIL  {title}")
            for problem in problems[:15]:
                print(f"        {problem}")
            if len(problems) > 15:
                print(f"        ... {len(problems) - 15} more")
        else:
            print(f"PASS  {title}")
        for note in notes:
            print(f"NOTE  {note}")


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else 0


def pin_box(bterm):
    pins = list(bterm.getBPins())
    if len(pins) != 1:
        return None, None
    boxes = list(pins[0].getBoxes())
    if len(boxes) != 1 or pins[0].getPlacementStatus() not in ("FIRM", "LOCKED", "PLACED"):
        return None, None
    return boxes[0], boxes[0].getTechLayer().getName()


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


# -----------------------------------------------------------------------------
# Settings and layers
# -----------------------------------------------------------------------------
def check_settings(check, cfg, target, block, tech):
    problems = []
    if float(cfg.text("TARGET_UTILIZATION")) != target["utilization"]:
        problems.append(f"TARGET_UTILIZATION is {cfg.text('TARGET_UTILIZATION')}, the plan's is {target['utilization']:g}")
    if float(cfg.text("UTILIZATION_TOLERANCE")) > target["tolerance"]:
        problems.append(f"UTILIZATION_TOLERANCE {cfg.text('UTILIZATION_TOLERANCE')} exceeds {target['tolerance']:g}")
    if cfg.text("MAX_ROUTING_LAYER") != target["signal_top"]:
        problems.append(f"MAX_ROUTING_LAYER is {cfg.text('MAX_ROUTING_LAYER')}, the plan's is {target['signal_top']}")
    top = tech.findLayer(target["signal_top"]).getRoutingLevel()
    if block.getMaxRoutingLayer() != top:
        problems.append(f"the database routes signals up to routing level {block.getMaxRoutingLayer()}, not {top} ({target['signal_top']})")
    check.item("settings follow the plan (utilization, routing layers)", problems)


def check_layers(check, block, tech, target):
    signal_top = tech.findLayer(target["signal_top"]).getRoutingLevel()
    supply_top = tech.findLayer(target["supply_top"]).getRoutingLevel()
    problems = []

    def level(layer):
        return layer.getRoutingLevel() if layer.getType() == "ROUTING" else 0

    for net in block.getNets():
        limit = supply_top if net.getSigType() in SUPPLY else signal_top
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = box.getTechLayer()
                if level(layer) > limit:
                    problems.append(f"{net.getName()} has a shape on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and level(layer) > limit:
                    problems.append(f"{net.getName()} is routed on {layer.getName()}")
                    break
    for bterm in block.getBTerms():
        limit = supply_top if bterm.getSigType() in SUPPLY else signal_top
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if level(box.getTechLayer()) > limit:
                    problems.append(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
    check.item(f"signals up to {target['signal_top']}, supplies up to {target['supply_top']}, nothing above", problems)


# -----------------------------------------------------------------------------
# Utilization and keep-outs
# -----------------------------------------------------------------------------
def area_of(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def union_area(boxes, inside):
    """Area of the union of boxes clipped to inside, by sweeping x."""
    clipped = []
    for x0, y0, x1, y1 in boxes:
        x0, y0 = max(x0, inside.xMin()), max(y0, inside.yMin())
        x1, y1 = min(x1, inside.xMax()), min(y1, inside.yMax())
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        total += covered * (right - left)
    return total


def check_utilization(check, cfg, target, block):
    core = block.getCoreArea()
    keepouts, cells = [], 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            halo = inst.getHalo()
            if halo is not None:
                keepouts.append((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                                 box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
            else:
                keepouts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        elif master.isCore() and not master.isFiller() and not master.getName().startswith(("sg13g2_decap", "sg13g2_fill")):
            cells += master.getWidth() * master.getHeight()
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            keepouts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    free = area_of(core) - union_area(keepouts, core)
    if free <= 0:
        check.item("utilization", ["the core has no free area"])
        return
    value = 100.0 * cells / free
    wanted, tolerance = target["utilization"], float(cfg.text("UTILIZATION_TOLERANCE"))
    units = block.getDbUnitsPerMicron() ** 2
    detail = f"{value:.1f}% ({cells / units:,.0f} um2 of cells in {free / units:,.0f} um2)"
    problems = [] if abs(value - wanted) <= tolerance else [f"{detail}, outside {wanted:g} +- {tolerance:g}"]
    check.item(f"utilization {detail}, target {wanted:g} +- {tolerance:g}", problems)


def check_cells_inside(check, block):
    core = block.getCoreArea()
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    outside, blocked = [], []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside.append(inst.getName())
        for keepout in hard:
            if box.xMin() < keepout.xMax() and box.xMax() > keepout.xMin() and box.yMin() < keepout.yMax() and box.yMax() > keepout.yMin():
                blocked.append(f"{inst.getName()} lies in the keep-out at {keepout.xMin() / 1000:.2f} {keepout.yMin() / 1000:.2f}")
                break
    check.item("every cell inside the core and out of the keep-outs (channels)",
               [f"{name} lies outside the core" for name in outside] + blocked)


# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chains are traced back from each scan-out port, through buffers, lockup
# latches, scan flops (by SCD) and tiles (by the scan_in pin of the same bit),
# to the scan-in port they must start from. Stitching is due from the scan
# stage on, which the database's name tells.
SCAN_CHAINS  = 8
SCAN_AHB     = {"vrx_slice": ("scan_ahb_in", "scan_ahb_out")}
LOCKUP       = "sg13g2_dllrq_1"
SCAN_BUFFER  = re.compile(r"^sg13g2_(buf|dlygate)")
SCAN_TIE     = re.compile(r"^sg13g2_tie(hi|lo)$")
UNSTITCHED   = re.compile(r"^([12]_|3_gplace)")


def net_driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None


def port_of(net):
    return next((bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"), None) if net else None


def clock_port(net):
    """The input port a clock net comes from, through buffers and clock gates."""
    for _ in range(100):
        port = port_of(net)
        if port is not None:
            return port.getName()
        source = net_driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.findITerm("GCLK") is not None and inst.findITerm("CLK") is not None:
            net = inst.findITerm("CLK").getNet()
        elif SCAN_BUFFER.match(inst.getMaster().getName()):
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
        else:
            return None
    return None


def first_stage(flop):
    """A flop whose data comes from a tie or from another clock domain."""
    net = flop.findITerm("D").getNet()
    for _ in range(100):
        source = net_driver(net)
        if source is None:
            return False
        inst = source.getInst()
        name = inst.getMaster().getName()
        if SCAN_TIE.match(name):
            return True
        if name.startswith("sg13g2_sdf"):
            return clock_port(inst.findITerm("CLK").getNet()) != clock_port(flop.findITerm("CLK").getNet())
        if not SCAN_BUFFER.match(name):
            return False
        net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
    return False


def trace_chain(end_port):
    """Elements from a scan-out port back to the port the chain starts at."""
    elements, visited = [], set()
    net = end_port.getNet()
    while True:
        port = port_of(net)
        if port is not None:
            return port.getName(), elements, []
        source = net_driver(net)
        if source is None:
            where = elements[-1][0].getName() if elements else end_port.getName()
            return None, elements, [f"breaks at {where}, whose scan data nothing drives"]
        inst = source.getInst()
        master = inst.getMaster()
        if inst.getId() in visited:
            return None, elements, [f"loops at {inst.getName()}"]
        visited.add(inst.getId())
        if master.isBlock():
            pin = source.getMTerm().getName()
            elements.append((inst, "tile"))
            follow = inst.findITerm(pin.replace("scan_out", "scan_in")) if pin.startswith("scan_out") else None
            if follow is None:
                return None, elements, [f"leaves {inst.getName()} by {pin}, with no scan_in pin to follow"]
            net = follow.getNet()
        elif master.getName().startswith("sg13g2_sdf"):
            elements.append((inst, "flop"))
            net = inst.findITerm("SCD").getNet()
            if net is None:
                return None, elements, [f"breaks at {inst.getName()}, whose SCD is not connected"]
        elif master.getName() == LOCKUP:
            elements.append((inst, "lockup"))
            net = inst.findITerm("D").getNet()
        elif SCAN_BUFFER.match(master.getName()):
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
        else:
            return None, elements, [f"runs into {inst.getName()} ({master.getName()})"]


def check_scan(check, block, level, db_path):
    plain, flops = [], []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not inst.getMaster().isSequential() or not re.match(r"sg13g2_s?df", name):
            continue
        if not name.startswith("sg13g2_sdf"):
            plain.append(f"{inst.getName()} is a plain {name}")
            continue
        flops.append(inst)
    stitched = sum(1 for flop in flops if flop.findITerm("SCD").getNet() is not None)
    early = UNSTITCHED.match(os.path.basename(db_path))
    notes = [f"{len(flops) - stitched} of {len(flops)} scan flops are not stitched yet"] if early and stitched < len(flops) else []
    check.item(f"every flop is a scan flop ({len(flops)} flops)", plain, notes)
    if early and not stitched:
        return

    # Chains from port to port
    chains = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(SCAN_CHAINS)]
    if level in SCAN_AHB:
        chains.append(SCAN_AHB[level])
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()
                    and inst.getMaster().findMTerm("scan_in[0]") is not None), key=lambda inst: inst.getBBox().xMin())
    problems, seen, lengths = [], {}, []
    for number, (start, end) in enumerate(chains):
        label = f"chain {number} ({start} to {end})"
        end_port = block.findBTerm(end)
        if end_port is None or block.findBTerm(start) is None:
            problems.append(f"{label}: the port {end if end_port is None else start} is missing")
            continue
        origin, elements, broken = trace_chain(end_port)
        problems += [f"{label} {problem}" for problem in broken]
        if origin is not None and origin != start:
            problems.append(f"{label} starts at {origin}")
        chain_flops = [inst for inst, kind in elements if kind == "flop"]
        lengths.append(len(chain_flops))
        for flop in chain_flops:
            seen.setdefault(flop.getId(), []).append(number)

        # Lockups and the chain's last flop
        if level == "vrx_tile" and (not elements or elements[0][1] != "lockup"):
            problems.append(f"{label} does not end on a lockup latch")
        for place, (inst, kind) in enumerate(elements):
            if kind != "lockup":
                continue
            tie = net_driver(inst.findITerm("RESET_B").getNet())
            if tie is None or tie.getInst().getMaster().getName() != "sg13g2_tiehi":
                problems.append(f"{label}: lockup {inst.getName()} has RESET_B not tied high")
            clock = clock_port(inst.findITerm("GATE_N").getNet())
            before = elements[place + 1][0] if place + 1 < len(elements) and elements[place + 1][1] == "flop" else None
            if clock is None or (before is not None and clock != clock_port(before.findITerm("CLK").getNet())):
                problems.append(f"{label}: lockup {inst.getName()} is not gated by the clock of the flop before it")
        if chain_flops and first_stage(chain_flops[0]):
            problems.append(f"{label} ends on {chain_flops[0].getName()}, a synchronizer's first stage")

        # Every tile once, from west to east
        if level == "vrx_slice" and number < SCAN_CHAINS:
            passed = [inst.getName() for inst, kind in reversed(elements) if kind == "tile"]
            if passed != [tile.getName() for tile in tiles]:
                problems.append(f"{label} passes the tiles {' '.join(passed) or 'none'}, not each once from west to east")
    missing = [flop.getName() for flop in flops if flop.getId() not in seen]
    twice = [flop.getName() for flop in flops if len(seen.get(flop.getId(), [])) > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, first {missing[0]}")
    if twice:
        problems.append(f"{len(twice)} scan flops are in more than one chain, first {twice[0]}")
    spread = f", {min(lengths)} to {max(lengths)} own flops each" if lengths else ""
    check.item(f"{len(chains)} scan chains from port to port, every scan flop in one{spread}", problems)


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
def placed_pins(block):
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    pins, problems = {}, []
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        box, layer = pin_box(bterm)
        if box is None:
            problems.append(f"{bterm.getName()} has no single placed pin")
            continue
        pins[bterm.getName()] = (edge_of(box, die), layer, (box.xMin() + box.xMax()) / 2 / units,
                                 (box.yMin() + box.yMax()) / 2 / units, bterm.getIoType())
    return pins, problems


def compare_view(check, pins, view_path):
    view = read_pin_view(view_path)
    problems = []
    for name in sorted(set(view) | set(pins)):
        if name not in pins:
            problems.append(f"{name} is in the pin view but not in the database")
        elif name not in view:
            problems.append(f"{name} is in the database but not in the pin view")
        else:
            edge, layer, x, y, _ = view[name]
            placed = pins[name]
            if (edge, layer) != placed[:2] or abs(x - placed[2]) > 0.001 or abs(y - placed[3]) > 0.001:
                problems.append(f"{name} is at {placed[0]} {placed[1]} {placed[2]:.3f} {placed[3]:.3f}, "
                                f"the view has {edge} {layer} {x:.3f} {y:.3f}")
    check.item(f"pins agree with {view_path}", problems)
    return view


def twin_of(name):
    return re.sub(r"(^|_)(in|out)(_|$|\[)", lambda m: m[1] + ("out" if m[2] == "in" else "in") + m[3], name, count=1)


def check_tile_pins(check, pins, target, source, cfg):
    track = 0.42
    problems = []
    west = {name: pin for name, pin in pins.items() if pin[0] == "west"}
    east = {name: pin for name, pin in pins.items() if pin[0] == "east"}
    for name, pin in pins.items():
        if pin[0] in ("south", "inside"):
            problems.append(f"{name} is on the {pin[0]} edge")
        if pin[0] == "north" and base_name(name) not in target["north"]:
            problems.append(f"{name} is on the north edge but is not a clock, reset, test or strap pin")
        if pin[0] in ("west", "east") and pin[1] != target["side_layer"]:
            problems.append(f"{name} is on {pin[1]}, not {target['side_layer']}")
    for name, pin in west.items():
        twin = twin_of(name)
        if twin not in east:
            problems.append(f"{name} has no east twin {twin}")
        elif abs(east[twin][3] - pin[3]) > 0.0005:
            problems.append(f"{twin} is {east[twin][3] - pin[3]:+.3f} um off the track of {name}")
        steps = pin[3] / track
        if abs(steps - round(steps)) > 0.001:
            problems.append(f"{name} at y {pin[3]:.3f} is not on a Metal3 track")
    for name in east:
        if twin_of(name) not in west:
            problems.append(f"{name} on the east edge has no west twin")
    check.item(f"{source}: west pins and their east twins on one Metal3 track, north pins only for control", problems)

    # A plan with bit windows puts each coefficient bit in its RAM bit's
    # window and the other buses around them, so it is held to that instead.
    if "COF_WINDOW" in cfg.values:
        height, bits = cfg.number("COF_WINDOW"), int(cfg.number("COF_WINDOW_BITS"))
        bottoms, problems = cfg.numbers("COF_WINDOW_BOTTOM"), []
        for name, pin in west.items():
            if base_name(name) != "cof_in_data":
                continue
            bit = bit_index(name) % 64
            low = bottoms[bit // bits] + (bit % bits) * height
            if not low <= pin[3] <= low + height:
                problems.append(f"{name} at y {pin[3]:.3f} lies outside the window of RAM bit {bit}")
        if len([name for name in west if base_name(name) == "cof_in_data"]) != 4 * 2 * bits:
            problems.append("the coefficient bus does not have 64 bits for each of four RAMs")
        check.item(f"{source}: coefficient bits in their RAM bit windows", problems)
        return

    # Buses must form contiguous groups, in the plan's order from south to north,
    # with their bits ascending.
    order = sorted(west, key=lambda name: west[name][3])
    groups = [name.split("_")[0] for name in order]
    seen, problems = [], []
    for group in groups:
        if not seen or seen[-1] != group:
            if group in seen:
                problems.append(f"bus group {group} is split")
            seen.append(group)
    if [group for group in seen if group in target["groups"]] != target["groups"]:
        problems.append(f"bus groups run {' '.join(seen)} from south to north, the plan has {' '.join(target['groups'])}")
    last = {}
    for name in order:
        base = base_name(name)
        if base in last and bit_index(name) != last[base] + 1:
            problems.append(f"{name} follows bit {last[base]} of its bus")
        last[base] = bit_index(name)
    check.item(f"{source}: buses contiguous, in order, bits ascending", problems)


def check_slice_pins(check, pins):
    problems = [f"{name} is on the {pin[0]} edge" for name, pin in pins.items() if pin[0] not in ("west", "east")]
    check.item("top signal pins only on the west and east edges", problems)


# -----------------------------------------------------------------------------
# Macros and tiles of the top
# -----------------------------------------------------------------------------
def pin_side(inst):
    """The edge of the placed macro that its signal pins face."""
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in SUPPLY or iterm.getNet() is None:
            continue
        shape = iterm.getBBox()
        xs.append((shape.xMin() + shape.xMax()) / 2)
        ys.append((shape.yMin() + shape.yMax()) / 2)
    if not xs:
        return "none"
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    return min(distances, key=distances.get)


def check_slice_macros(check, block, target):
    problems = []
    found = {prefix: [] for prefix in target["rams"]}
    tiles = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master.getName() == "vrx_tile":
            tiles.append(inst)
            continue
        prefix = next((prefix for prefix in target["rams"] if prefix in inst.getName()), None)
        if prefix is None:
            problems.append(f"{inst.getName()} ({master.getName()}) is no macro of the plan")
            continue
        found[prefix].append(inst)
    for prefix, (master, count, orient, side) in target["rams"].items():
        if len(found[prefix]) != count:
            problems.append(f"{len(found[prefix])} instances named {prefix}*, the plan has {count}")
        for inst in found[prefix]:
            if inst.getMaster().getName() != master:
                problems.append(f"{inst.getName()} is a {inst.getMaster().getName()}, not {master}")
            if inst.getOrient() != orient:
                problems.append(f"{inst.getName()} is placed {inst.getOrient()}, not {orient}")
            if pin_side(inst) != side:
                problems.append(f"{inst.getName()} has its pins {pin_side(inst)}, not {side}")
    check.item("RAMs: cof R90 with pins east, err and bits MX with pins north", problems)

    core = block.getCoreArea()
    units = block.getDbUnitsPerMicron()
    problems = []
    if len(tiles) != target["tiles"]:
        problems.append(f"{len(tiles)} tiles, the plan has {target['tiles']}")
    tiles.sort(key=lambda inst: inst.getBBox().xMin())
    low, high = target["channel"]
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for inst in tiles:
        if inst.getOrient() != "R0":
            problems.append(f"{inst.getName()} is placed {inst.getOrient()}, not R0")
        if inst.getBBox().yMin() != core.yMin():
            problems.append(f"{inst.getName()} is not flush with the south core edge")
    for west, east in zip(tiles, tiles[1:]):
        gap = (east.getBBox().xMin() - west.getBBox().xMax()) / units
        if not low <= gap <= high:
            problems.append(f"the channel between {west.getName()} and {east.getName()} is {gap:.2f} um")
        left, right = west.getBBox().xMax(), east.getBBox().xMin()
        bottom, top = west.getBBox().yMin(), west.getBBox().yMax()
        covered = union_area([(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in hard],
                             odb.Rect(left, bottom, right, top))
        if right > left and covered < (right - left) * (top - bottom):
            problems.append(f"the channel east of {west.getName()} is not fully blocked for cells")
    check.item(f"tiles: {target['tiles']} in a row, R0, flush south, channels of {low:g} to {high:g} um blocked", problems)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--pins")
    args = parser.parse_args()

    target = TARGETS[args.level]
    cfg = settings.Settings(*args.settings)
    if not os.path.isfile(args.db):
        raise FileNotFoundError(f"{args.db} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    tech = db.getTech()
    if block.getName() != args.level:
        raise ValueError(f"{args.db} holds {block.getName()}, not {args.level}")

    check = Check()
    check_settings(check, cfg, target, block, tech)
    check_utilization(check, cfg, target, block)
    check_cells_inside(check, block)
    check_layers(check, block, tech, target)
    check_scan(check, block, args.level, args.db)
    pins, problems = placed_pins(block)
    check.item("every signal port has one placed pin", problems)
    view = compare_view(check, pins, args.pins) if args.pins else None
    if args.level == "vrx_tile":
        check_tile_pins(check, pins, target, "database", cfg)
        if view is not None:
            check_tile_pins(check, view, target, "pin view", cfg)
    else:
        check_slice_pins(check, pins)
        check_slice_macros(check, block, target)

    print(f"floorplan check of {args.level}: {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a check that cannot run fails
        traceback.print_exc()
        print(f"floorplan check could not run: {error}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
