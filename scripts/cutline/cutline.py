# =============================================================================
# cutline.py                   Cut-line budget of the top's RAM strip
# =============================================================================
#
# Run as: openroad -python -no_splash -exit scripts/cutline/cutline.py
#         --db STAGE.odb --settings flow/vrx_slice/floorplan.cfg flow/vrx_slice/route.cfg
#         [--limit RATIO] [--density-limit RATIO] [--table FILE]

import argparse
import bisect
import math
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import settings  # noqa: E402

EAST_WEST = ("Metal3", "Metal5")
NORTH_SOUTH = ("Metal2", "Metal4", "TopMetal1")
SUPPLY = ("POWER", "GROUND")
WINDOW_PINS = ("A_DIN", "A_DOUT", "A_BM")
HOLD_PINS = ("A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN")
BUFFER_DEPTH = 8


def fail(message, stop=True):
    print(f"FAIL  {message}")
    if stop:
        sys.exit(1)


# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------
def blockages(block, layer):
    """Shapes on a layer that no signal may cross: supply wires and macro shapes."""
    shapes = []
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for part in via.getBoxes():
                        if part.getTechLayer() == layer:
                            shapes.append((x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))
                elif box.getTechLayer() == layer:
                    shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        parts = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                parts.extend(mpin.getGeometry())
        for part in parts:
            if part.getTechLayer() != layer:
                continue
            corners = [odb.Point(part.xMin(), part.yMin()), odb.Point(part.xMax(), part.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.x() for corner in corners]
            ys = [corner.y() for corner in corners]
            shapes.append((min(xs), min(ys), max(xs), max(ys)))
    return shapes


def shapes_along(shapes, span_low, span_high, horizontal):
    """The shapes that reach into a span, for many queries over the same span."""
    if horizontal:
        return [shape for shape in shapes if shape[2] > span_low and shape[0] < span_high]
    return [shape for shape in shapes if shape[3] > span_low and shape[1] < span_high]


def free_tracks(block, layer, shapes, low, high, span_low, span_high, horizontal):
    """Tracks between low and high that no shape closes anywhere from span_low to span_high."""
    grid = block.findTrackGrid(layer)
    tracks = grid.getGridY() if horizontal else grid.getGridX()
    half = layer.getWidth() // 2
    closed = set()
    positions = [track for track in tracks if low <= track <= high]
    index = {track: number for number, track in enumerate(positions)}
    pitch = positions[1] - positions[0] if len(positions) > 1 else 1
    for x0, y0, x1, y1 in shapes:
        along0, along1, across0, across1 = (x0, x1, y0, y1) if horizontal else (y0, y1, x0, x1)
        if along1 <= span_low or along0 >= span_high:
            continue
        width = min(across1 - across0, along1 - along0)
        run = min(along1, span_high) - max(along0, span_low)
        spacing = layer.getSpacing(width, run)
        first = across0 - spacing - half
        last = across1 + spacing + half
        start = positions[0] + max(0, (first - positions[0]) // pitch) * pitch if positions else 0
        track = start
        while positions and track <= last and track <= positions[-1]:
            if track > first and track < last and track in index:
                closed.add(track)
            track += pitch
    return len(positions) - len(closed), len(positions)


# -----------------------------------------------------------------------------
# Nets
# -----------------------------------------------------------------------------
def net_boxes(block):
    """Pin bounding box of every signal net with two or more pins."""
    boxes = []
    for net in block.getNets():
        if net.getSigType() in SUPPLY or net.getSigType() == "CLOCK":
            continue
        points = []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if not found:
                box = iterm.getInst().getBBox()
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            points.append((x, y))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        boxes.append((min(xs), min(ys), max(xs), max(ys), points))
    return boxes


# -----------------------------------------------------------------------------
# Bit windows
# -----------------------------------------------------------------------------
def bit_windows(ram, name, height):
    """(bit, low, high) for every bit of a turned RAM, centred on the bit's pins."""
    pins = {}
    for iterm in ram.getITerms():
        bus, _, rest = iterm.getMTerm().getName().partition("[")
        if bus in WINDOW_PINS and rest.endswith("]"):
            box = iterm.getBBox()
            pins.setdefault(int(rest[:-1]), {})[bus] = (box.yMin(), box.yMax())
    if not pins:
        fail(f"{name} has no {', '.join(WINDOW_PINS)} pins, so no bit windows")
    windows = []
    for bit in range(max(pins) + 1):
        missing = [bus for bus in WINDOW_PINS if bus not in pins.get(bit, {})]
        if missing:
            fail(f"{name} bit {bit} has no {' or '.join(missing)} pin")
        centre = (min(low for low, _ in pins[bit].values()) + max(high for _, high in pins[bit].values())) // 2
        windows.append((bit, centre - height // 2, centre + height - height // 2))
    return sorted(windows, key=lambda window: window[1])


def window_demand(nets, means, middle, bottom, top, windows):
    """Nets across x = middle with every pin between bottom and top, by window."""
    centres = [(low + high) / 2 for _, low, high in windows]
    counts = [0] * len(windows)
    for net, mean in zip(nets, means):
        if not (net[0] < middle < net[2] and bottom <= net[1] and net[3] <= top):
            continue
        position = bisect.bisect_left(centres, mean)
        nearest = min((number for number in (position - 1, position) if 0 <= number < len(windows)),
                      key=lambda number: abs(centres[number] - mean))
        if windows[nearest][1] <= mean < windows[nearest][2]:
            counts[nearest] += 1
    return counts


# -----------------------------------------------------------------------------
# Cell density
# -----------------------------------------------------------------------------
def overlap(box, region):
    width = min(box[2], region[2]) - max(box[0], region[0])
    height = min(box[3], region[3]) - max(box[1], region[1])
    return width * height if width > 0 and height > 0 else 0


def inside(x, y, region):
    return region[0] <= x < region[2] and region[1] <= y < region[3]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def launching_register(iterm):
    """The register that drives a pin, followed back through buffers, inverters and delay cells."""
    net = iterm.getNet()
    for _ in range(BUFFER_DEPTH):
        if net is None:
            return None
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().isSequential():
            return inst
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# -----------------------------------------------------------------------------
# Budget
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=None)
    parser.add_argument("--density-limit", type=float, default=None)
    parser.add_argument("--table")
    parser.add_argument("--step", type=float, default=100.0)
    parser.add_argument("--window-height", type=float, default=11.24,
                        help="height of a bit window in um, the turned RAM's bit pitch")

    # Cells still to come
    # The tree builder's clusters hold up to 8 sinks (CTS_CLUSTER_SIZE in
    # flow/vrx_slice/cts.cfg), but with its upper levels and wire buffers
    # R54's tree has 785 clock cells for 3,292 register clock pins, 709 of
    # them sg13g2_buf_16. The estimate therefore takes one buf_16 a 4 pins.
    parser.add_argument("--clock-buffer", default="sg13g2_buf_16")
    parser.add_argument("--sinks-per-buffer", type=float, default=4.0)
    # R54's hold repair after the tree added 1,877 sg13g2_dlygate4sd3_1,
    # 1.9 for each of the 964 registered RAM inputs, and in R25 all but 6 of
    # the tree stage's 1,641 hold cells served RAM inputs
    # (runs/r15_hold_skew.rst, Hold cells by cause). Take 0 where the input
    # registers launch on the falling edge.
    parser.add_argument("--hold-cell", default="sg13g2_dlygate4sd3_1")
    parser.add_argument("--hold-cells-per-pin", type=float, default=2.0)
    args = parser.parse_args()
    if args.window_height <= 0 or args.sinks_per_buffer <= 0 or args.hold_cells_per_pin < 0:
        fail("--window-height and --sinks-per-buffer must be positive, --hold-cells-per-pin not negative")

    try:
        cfg = settings.Settings(*args.settings)
        adjustments = cfg.words("LAYER_ADJUSTMENTS")
        cof_master = cfg.text("COF_RAM")
        south_masters = (cfg.text("ERR_RAM"), cfg.text("BITS_RAM"))
        south_count = len(cfg.words("SOUTH_RAM_ORDER"))
    except settings.SettingsError as error:
        fail(str(error))
    adjustment = dict(zip(adjustments[0::2], (float(value) for value in adjustments[1::2])))
    if not os.path.isfile(args.db):
        fail(f"{args.db}: no such database")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    if db.getChip() is None:
        fail(f"{args.db} holds no design")
    block = db.getChip().getBlock()
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    rams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == cof_master),
                  key=lambda inst: inst.getBBox().xMin())
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "vrx_tile"),
                   key=lambda inst: inst.getBBox().xMin())
    south = [inst for inst in block.getInsts() if inst.getMaster().getName() in south_masters]
    if len(rams) != 4 or not tiles:
        fail(f"{len(rams)} coefficient RAMs and {len(tiles)} tiles, the plan has 4 and 6")
    if len(south) != south_count:
        fail(f"{len(south)} RAMs in the south row, the plan has {south_count}")
    spans = []
    for index, ram in enumerate(rams):
        east = rams[index + 1].getBBox().xMin() if index < 3 else tiles[0].getBBox().xMin()
        spans.append((ram.getBBox().xMin(), ram.getBBox().xMax(), east))
    layers = {}
    for name in EAST_WEST + NORTH_SOUTH:
        layer = tech.findLayer(name)
        if layer is None or block.findTrackGrid(layer) is None:
            fail(f"no tracks on {name}")
        if name not in adjustment:
            fail(f"LAYER_ADJUSTMENTS gives nothing for {name}")
        layers[name] = layer
    shapes = {name: blockages(block, layer) for name, layer in layers.items()}
    nets = net_boxes(block)
    placed = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock())

    rows = []
    over = []
    for index, ram in enumerate(rams):
        box = ram.getBBox()
        free, total = free_tracks(block, layers["Metal5"], shapes["Metal5"], box.yMin(), box.yMax(),
                                  box.xMin(), box.xMax(), True)
        over.append(f"# cof_ram{index}: {free} of {total} Metal5 tracks run straight over the RAM")

    # North-south cuts through the RAMs and the channels
    edges = []
    for index, (west, east_edge, east) in enumerate(spans):
        edges.append((f"cof_ram{index}", west, east_edge))
        edges.append((f"channel {index}", east_edge, east))
    for name, low, high in edges:
        middle = (low + high) // 2
        crossing = sum(1 for box in nets if box[0] < middle < box[2])
        tracks = {}
        for layer_name in EAST_WEST:
            free, total = free_tracks(block, layers[layer_name], shapes[layer_name],
                                      core.yMin(), core.yMax(), low, high, True)
            tracks[layer_name] = (free, total, free * (1 - adjustment[layer_name]))
        rows.append(("north-south", name, middle / units, crossing, tracks))

    # East-west cut across the whole RAM strip, just above the coefficient
    # RAMs' south edge, where only the channels and TopMetal1 over the RAMs
    # carry traffic between the south channel and the rest of the strip
    strip_east = tiles[0].getBBox().xMin()
    y = rams[0].getBBox().yMin() + 10 * units
    crossing = sum(1 for net in nets if net[1] < y < net[3] and net[0] < strip_east)
    tracks = {}
    for layer_name in NORTH_SOUTH:
        free, total = free_tracks(block, layers[layer_name], shapes[layer_name],
                                  core.xMin(), strip_east, y - units, y + units, False)
        tracks[layer_name] = (free, total, free * (1 - adjustment[layer_name]))
    rows.append(("east-west", "RAM strip", y / units, crossing, tracks))

    # East-west cuts through each channel, every step from the south edge
    step = int(args.step * units)
    for index, ram in enumerate(rams):
        box = ram.getBBox()
        _, low, high = spans[index]
        y = box.yMin() + step // 2
        while y < box.yMax():
            climbing = 0
            for net in nets:
                if not (net[1] < y < net[3]):
                    continue
                if any(low - units <= x <= high for x, _ in net[4]):
                    climbing += 1
            tracks = {}
            for layer_name in NORTH_SOUTH:
                free, total = free_tracks(block, layers[layer_name], shapes[layer_name],
                                          low, high, y - units, y + units, False)
                tracks[layer_name] = (free, total, free * (1 - adjustment[layer_name]))
            rows.append(("east-west", f"channel {index}", y / units, climbing, tracks))
            y += step

    # Bit windows over the RAMs and across the channels
    # A net that crosses the cut with all its pins within the RAM's height is
    # taken to cross at the mean height of its pins, and it counts in the
    # window that holds that height. A net with a pin above or below the RAM
    # can cross there, and one whose mean lies over the address pins crosses
    # between the windows, so neither counts.
    height = round(args.window_height * units)
    means = [sum(point[1] for point in net[4]) / len(net[4]) for net in nets]
    for index, ram in enumerate(rams):
        windows = bit_windows(ram, f"cof_ram{index}", height)
        west, east_edge, east = spans[index]
        for name, low, high, layer_names in ((f"cof_ram{index}", west, east_edge, ("Metal5",)),
                                             (f"channel {index}", east_edge, east, EAST_WEST)):
            demand = window_demand(nets, means, (low + high) // 2, ram.getBBox().yMin(), ram.getBBox().yMax(),
                                   windows)
            along = {layer_name: shapes_along(shapes[layer_name], low, high, True) for layer_name in layer_names}
            for (bit, bottom, top), crossing in zip(windows, demand):
                tracks = {}
                for layer_name in layer_names:
                    # Windows abut, so each takes its tracks from a half-open range.
                    free, total = free_tracks(block, layers[layer_name], along[layer_name],
                                              bottom, top - 1, low, high, True)
                    if total == 0:
                        fail(f"{name} b{bit}: its {args.window_height:.2f} um window holds no {layer_name} track")
                    tracks[layer_name] = (free, total, free * (1 - adjustment[layer_name]))
                rows.append(("window", f"{name} b{bit}", (bottom + top) / 2 / units, crossing, tracks))

    # Table
    lines = [f"# cut-line budget of {args.db}: {len(nets)} signal nets, {placed} cells",
             f"# capacity = straight free tracks x (1 - layer adjustment)", *over,
             f"# window rows cut the RAM or channel at its middle, at the window's centre height",
             f"{'cut':<12} {'where':<14} {'at um':>8} {'nets':>6}  "
             + "  ".join(f"{name:>16}" for name in EAST_WEST + NORTH_SOUTH) + f"  {'capacity':>8} {'use':>6}"]
    worst = 0.0
    worst_cut = ""
    for kind, name, where, demand, tracks in rows:
        capacity = sum(value[2] for value in tracks.values())
        use = demand / capacity if capacity else float("inf")
        if use > worst or not worst_cut:
            worst, worst_cut = use, f"{kind} {name} at {where:.1f} um"
        cells = []
        for layer_name in EAST_WEST + NORTH_SOUTH:
            if layer_name in tracks:
                free, total, _ = tracks[layer_name]
                cells.append(f"{free:>7} of {total:<6}")
            else:
                cells.append(f"{'':>16}")
        lines.append(f"{kind:<12} {name:<14} {where:8.1f} {demand:6d}  " + "  ".join(cells)
                     + f"  {capacity:8.0f} {use:6.2f}")

    # Channel cell density
    buffer_master = db.findMaster(args.clock_buffer)
    hold_master = db.findMaster(args.hold_cell)
    for cell, master in ((args.clock_buffer, buffer_master), (args.hold_cell, hold_master)):
        if master is None:
            fail(f"cell {cell} is not in the library")
    buffer_area = buffer_master.getWidth() * buffer_master.getHeight() / units ** 2
    hold_area = hold_master.getWidth() * hold_master.getHeight() / units ** 2

    cell_boxes = []
    sinks = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        cell_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() == "CLOCK" and iterm.isInputSignal() and iterm.getNet() is not None:
                sinks.append(centre(inst))
    if not sinks:
        fail("no register clock pin is connected, so the clock tree cannot be estimated")
    registers = []
    for ram in rams + south:
        for iterm in ram.getITerms():
            if iterm.getMTerm().getName().partition("[")[0] in HOLD_PINS and iterm.isInputSignal():
                register = launching_register(iterm)
                if register is not None:
                    registers.append(centre(register))
    if not registers:
        fail("no RAM address, data, mask or enable pin is driven from a register")

    row_boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for box in (row.getBBox() for row in block.getRows())]
    south_top = max(inst.getBBox().yMax() for inst in south)
    # Each channel runs the full core height, so its south end also counts in
    # the south channel.
    regions = [(f"channel {index}", (east_edge, core.yMin(), east, core.yMax()))
               for index, (_, east_edge, east) in enumerate(spans)]
    regions.append(("south channel", (core.xMin(), south_top, strip_east, rams[0].getBBox().yMin())))
    lines += [f"# cell density = cell area over row area, estimated with one {args.clock_buffer} "
              f"a {args.sinks_per_buffer:g} clock pins and {args.hold_cells_per_pin:g} {args.hold_cell} "
              f"a registered RAM input",
              f"{'region':<14} {'rows um2':>10} {'cells um2':>10} {'placed':>7} {'sinks':>6} {'clock':>6} "
              f"{'RAM pins':>8} {'hold':>6} {'estimated':>9}"]
    densest = 0.0
    densest_region = ""
    for name, region in regions:
        row_area = sum(overlap(box, region) for box in row_boxes) / units ** 2
        if row_area == 0:
            fail(f"{name} holds no rows, so its density cannot be measured")
        cell_area = sum(overlap(box, region) for box in cell_boxes) / units ** 2
        region_sinks = sum(1 for x, y in sinks if inside(x, y, region))
        region_pins = sum(1 for x, y in registers if inside(x, y, region))
        clock_cells = math.ceil(region_sinks / args.sinks_per_buffer)
        hold_cells = math.ceil(region_pins * args.hold_cells_per_pin)
        density = cell_area / row_area
        estimated = (cell_area + clock_cells * buffer_area + hold_cells * hold_area) / row_area
        if estimated > densest or not densest_region:
            densest, densest_region = estimated, name
        lines.append(f"{name:<14} {row_area:10.0f} {cell_area:10.0f} {density:7.3f} {region_sinks:6d} "
                     f"{clock_cells:6d} {region_pins:8d} {hold_cells:6d} {estimated:9.3f}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text)

    # Verdicts
    failed = False
    if args.limit is not None and worst > args.limit:
        fail(f"{worst_cut} uses {worst:.2f} of its tracks, more than {args.limit:.2f}", stop=False)
        failed = True
    else:
        print(f"PASS  worst cut, {worst_cut}, uses {worst:.2f} of its tracks" if args.limit is not None
              else f"NOTE  worst cut, {worst_cut}, uses {worst:.2f} of its tracks")
    if args.density_limit is not None and densest > args.density_limit:
        fail(f"{densest_region} would fill {densest:.3f} of its rows, more than {args.density_limit:.3f}",
             stop=False)
        failed = True
    else:
        print(f"PASS  densest region, {densest_region}, would fill {densest:.3f} of its rows"
              if args.density_limit is not None
              else f"NOTE  densest region, {densest_region}, would fill {densest:.3f} of its rows")
    if failed:
        sys.exit(1)


main()
