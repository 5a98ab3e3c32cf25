# =============================================================================
# capture.py                   RAM supply pads and capture registers
# =============================================================================

import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from plan import Plan  # noqa: E402

# -----------------------------------------------------------------------------
# Supply pads over the coefficient RAMs
# -----------------------------------------------------------------------------
# A pad of one TopVia1 row is 0.62 um tall and takes 0.24 um of spacing, so
# centred on a Metal5 track it closes that track and its two neighbours, and
# four anywhere else. The grid generator leaves the pads where the RAM's
# supply stripes are, so each via stack is moved onto the nearest track.
def pad_stacks(block, ram, pad_layer):
    """The supply via stacks over one RAM: each pad with the vias on it."""
    box = ram.getBBox()
    pads, vias = [], []
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for shape in swire.getWires():
                if (shape.xMin() < box.xMin() or shape.xMax() > box.xMax()
                        or shape.yMin() < box.yMin() or shape.yMax() > box.yMax()):
                    continue
                if shape.isVia():
                    vias.append(shape)
                elif shape.getTechLayer().getName() == pad_layer:
                    pads.append(shape)
    found = []
    for pad in pads:
        stack = [via for via in vias
                 if pad.xMin() <= via.getViaXY()[0] <= pad.xMax() and pad.yMin() <= via.getViaXY()[1] <= pad.yMax()]
        if len(stack) != 2:
            raise RuntimeError(f"{ram.getName()}: pad at ({pad.xMin()}, {pad.yMin()}) carries {len(stack)} vias, not 2")
        found.append(((pad.yMin() + pad.yMax()) // 2, [pad] + stack))
    return found


def snap_pads(block, master_name, pad_layer="Metal5"):
    layer = block.getDataBase().getTech().findLayer(pad_layer)
    grid = block.findTrackGrid(layer)
    pitch = grid.getGridY()[1] - grid.getGridY()[0]
    origin = grid.getGridY()[0]
    moved = 0
    for ram in block.getInsts():
        if ram.getMaster().getName() != master_name:
            continue
        for y, shapes in pad_stacks(block, ram, pad_layer):
            target = origin + round((y - origin) / pitch) * pitch
            shift = target - y
            if shift == 0:
                continue
            for shape in shapes:
                swire = shape.getSWire()
                kind = shape.getWireShapeType()
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    vx, vy = shape.getViaXY()
                    odb.dbSBox_destroy(shape)
                    odb.dbSBox_create(swire, via, vx, vy + shift, kind)
                else:
                    x1, y1, x2, y2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                    odb.dbSBox_destroy(shape)
                    odb.dbSBox_create(swire, layer, x1, y1 + shift, x2, y2 + shift, kind)
            moved += 1
    return moved



# The rows are cut around the macros first, because a row that already holds
# a placed cell is left whole, under the RAMs and tiles.
source, target = sys.argv[1:3]
plan = Plan(source)
cfg = plan.settings
block = plan.block
core = block.getCoreArea()
site = plan.site(cfg.text("SITE"))
site_width, row_height = site.getWidth(), site.getHeight()

# -----------------------------------------------------------------------------
# Pads on tracks
# -----------------------------------------------------------------------------
print(f"{snap_pads(block, cfg.text('COF_RAM'))} via stacks over the coefficient RAMs moved onto Metal5 tracks")

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Every A_DOUT pin drives one capture register. Each is put on the row
# beside its pin, or the nearest free place, and held there through global
# placement, because the RAM's clock-to-output leaves about 1.2 ns for the
# wire and the register.
ram_masters = {cfg.text(name) for name in ("COF_RAM", "ERR_RAM", "BITS_RAM")}
row_halo = plan.dbu(cfg.number("ROW_HALO"))
occupied = []
occupied_rows = {}


def free(box):
    row = row_of(box[1])
    if row == row_of(box[3] - 1):
        return all(box[2] <= other[0] or box[0] >= other[1] for other in occupied_rows.get(row, ()))
    return all(box[2] <= other[0] or box[0] >= other[2] or box[3] <= other[1] or box[1] >= other[3]
               for other in occupied)


def snap_x(x):
    return core.xMin() + math.ceil((x - core.xMin()) / site_width) * site_width


def row_of(y):
    return (y - core.yMin()) // row_height


# CAPTURE_SPARE_SITES are kept free east of each register placed here,
# because the repairs may size it up in place.
spare_sites = int(cfg.values.get("CAPTURE_SPARE_SITES", "0"))


def put(inst, x, row):
    width = inst.getMaster().getWidth() + spare_sites * site_width
    inst.setOrient("R0" if row % 2 == 0 else "MX")
    inst.setLocation(x, core.yMin() + row * row_height)
    inst.setPlacementStatus("FIRM")
    occupied.append((x, core.yMin() + row * row_height, x + width, core.yMin() + (row + 1) * row_height))
    occupied_rows.setdefault(row, []).append((x, x + width))


# -----------------------------------------------------------------------------
# Bit slices of the coefficient RAMs
# -----------------------------------------------------------------------------
# With BIT_WINDOW, each bit of a turned coefficient RAM gets the rows of its
# window (A_DIN, A_DOUT and A_BM of one bit lie within it) in the RAM's
# channel, and the cells of that bit stand there: its capture register, its
# pin registers with the write select in front of them, the first tile's
# coefficient register, and in BIT_HOST_CHANNEL the host's data, mask and
# read-back registers. Each bit of a shared bus then runs east-west in its
# window. These cells are fixed here, because the global placer ignores
# region members.
def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None


def data_input(flop):
    return next(iterm for iterm in flop.getITerms() if iterm.getMTerm().getName() == "D")


def cone(flop, members, depth):
    """Logic in front of a register's D input that serves only the given members."""
    found = []
    frontier = [driver_of(data_input(flop).getNet())]
    for _ in range(depth):
        following = []
        for iterm in frontier:
            if iterm is None:
                continue
            cell = iterm.getInst()
            if cell.getMaster().isSequential() or cell.getMaster().isBlock() or cell in found:
                continue
            loads = [load.getInst() for load in iterm.getNet().getITerms() if load.isInputSignal()]
            if any(load not in members and load not in found for load in loads):
                continue
            found.append(cell)
            following += [driver_of(pin.getNet()) for pin in cell.getITerms() if pin.isInputSignal()]
        frontier = following
    return found


row_pieces = {}
for piece in block.getRows():
    box = piece.getBBox()
    row_pieces.setdefault(row_of(box.yMin()), []).append((box.xMin(), box.xMax()))


def on_row(x, row, width):
    return any(low <= x and x + width <= high for low, high in row_pieces.get(row, ()))


class Window:
    """The free rows of one bit window in one channel, filled west to east."""

    def __init__(self, low, high, west, east, spill=1):
        first = row_of(low + row_height // 2)
        last = row_of(high - row_height // 2)
        self.rows = list(range(first, last + 1))
        self.west, self.east = snap_x(west), east
        self.spill = spill
        self.spills = 0

    def put(self, cell, near_y):
        if cell.getPlacementStatus() == "FIRM":
            return
        width = cell.getMaster().getWidth() + spare_sites * site_width
        order = sorted(self.rows, key=lambda row: abs(core.yMin() + row * row_height + row_height // 2 - near_y))
        spare = [row for step in range(1, self.spill + 1) for row in (max(self.rows) + step, min(self.rows) - step)]
        for row in order + spare:
            x = self.west
            while x + width <= self.east and not (on_row(x, row, width) and free(
                    (x, core.yMin() + row * row_height, x + width, core.yMin() + (row + 1) * row_height))):
                x += site_width
            if x + width <= self.east:
                self.spills += row not in self.rows
                put(cell, x, row)
                return
        sys.exit(f"no room for {cell.getName()} in its bit window (rows {min(self.rows)} to {max(self.rows)}, "
                 f"x {plan.microns(self.west):.2f} to {plan.microns(self.east):.2f} um)")


def east_limit(ram):
    """West edge of the next macro or tile east of a turned RAM, less the row halo."""
    box = ram.getBBox()
    edges = [other.getBBox().xMin() for other in block.getInsts()
             if other.getMaster().isBlock() and other.getBBox().xMin() >= box.xMax()
             and other.getBBox().yMin() < box.yMax() and other.getBBox().yMax() > box.yMin()]
    return min(edges, default=core.xMax()) - row_halo


def pin_y(ram, name):
    box = ram.findITerm(name).getBBox()
    return (box.yMin() + box.yMax()) // 2


def slice_cells(rams, tile, host_channel, feeder_own):
    """Place the bit slices; returns counts by kind."""
    counts = {"capture": 0, "pin": 0, "select": 0, "feeder": 0, "host": 0, "sample": 0, "spilled": 0}
    reach = plan.dbu(cfg.number("BIT_WINDOW")) // 2
    depth = int(cfg.number("BIT_CONE_DEPTH"))
    nets = {net.getName().replace("\\", ""): net for net in block.getNets()}
    windows = {}
    for index, ram in enumerate(rams):
        for bit in range(64):
            ys = [pin_y(ram, f"{pin}[{bit}]") for pin in ("A_DIN", "A_DOUT", "A_BM")]
            centre = (min(ys) + max(ys)) // 2
            windows[index, bit] = Window(centre - reach, centre + reach, ram.getBBox().xMax() + row_halo,
                                         east_limit(ram))
            if index == 0:
                windows["west", bit] = Window(centre - reach, centre + reach, core.xMin(),
                                              ram.getBBox().xMin() - row_halo, spill=3)
    for bit in range(64):
        for index, ram in enumerate(rams):
            window = windows[index, bit]
            dout = ram.findITerm(f"A_DOUT[{bit}]")
            capture = [load.getInst() for load in dout.getNet().getITerms()
                       if load.isInputSignal() and load.getInst().getMaster().isSequential()]
            for flop in capture:
                window.put(flop, pin_y(ram, f"A_DOUT[{bit}]"))
                counts["capture"] += 1
            for pin in ("A_DIN", "A_BM"):
                source = driver_of(ram.findITerm(f"{pin}[{bit}]").getNet())
                if source is None or not source.getInst().getMaster().isSequential():
                    continue
                flop = source.getInst()
                window.put(flop, pin_y(ram, f"{pin}[{bit}]"))
                counts["pin"] += 1
                logic = cone(flop, {flop}, depth)
                for cell in logic:
                    window.put(cell, pin_y(ram, f"{pin}[{bit}]"))
                counts["select"] += len(logic)

            # The first tile's coefficient register of this RAM's bit
            pin = tile.findITerm(f"cof_in_data[{64 * index + bit}]")
            source = driver_of(pin.getNet())
            if source is not None and source.getInst().getMaster().isSequential() \
                    and source.getInst().getPlacementStatus() != "FIRM":
                flop = source.getInst()
                target = window if feeder_own else windows[len(rams) - 1, bit]
                logic = cone(flop, {flop}, depth)
                for cell in [flop] + logic:
                    target.put(cell, pin_y(ram, f"A_DOUT[{bit}]"))
                counts["feeder"] += 1
                counts["select"] += len(logic)


    # The host's registers, found by the names of their nets. A stem with
    # a width of 32 holds 32-bit words, which fill the lower and the upper
    # half of the RAM word in turn, from bit 0 or from the bit after @. A
    # channel after a colon overrides BIT_HOST_CHANNEL for the stem.
    host = cfg.values.get("BIT_HOST_NETS", "").split()
    for stem, shape in zip(host[0::2], host[1::2]):
        shape, _, channel = shape.partition(":")
        width, _, offset = shape.partition("@")
        width, offset = int(width), int(offset or 0)
        channel = host_channel if not channel else channel if channel == "west" else int(channel)
        found = 0
        for name, net in nets.items():
            match = re.fullmatch(re.escape(stem) + r"\[(\d+)\]", name)
            if not match:
                continue
            index = int(match[1])
            bit = offset + index // width % (64 // width) * width + index % width
            # through the buffer or inverter that synthesis may leave behind it
            source, passed = driver_of(net), []
            while source is not None and len(passed) < 2 and not source.getInst().getMaster().isSequential() \
                    and len([pin for pin in source.getInst().getITerms() if pin.isInputSignal()]) == 1:
                passed.append(source.getInst())
                source = driver_of(next(pin for pin in source.getInst().getITerms() if pin.isInputSignal()).getNet())
            if source is None or not source.getInst().getMaster().isSequential():
                sys.exit(f"no register drives {name}")
            flop = source.getInst()
            logic = cone(flop, {flop}, depth)
            for cell in [flop] + passed + logic:
                windows[channel, bit].put(cell, pin_y(rams[0], f"A_DOUT[{bit}]"))
            counts["host"] += 1
            counts["select"] += len(logic)
            found += 1
        if not found:
            sys.exit(f"no net {stem}[...] in the netlist")

    # Address and strobe registers beside their pins, between the bit halves
    for index, ram in enumerate(rams):
        pins = [iterm for iterm in ram.getITerms()
                if iterm.getMTerm().getName().startswith(("A_ADDR[", "A_MEN", "A_WEN", "A_REN"))]
        ys = [pin_y(ram, iterm.getMTerm().getName()) for iterm in pins]
        window = Window(min(ys) - reach, max(ys) + reach, ram.getBBox().xMax() + row_halo, east_limit(ram))
        for iterm in pins:
            source = driver_of(iterm.getNet())
            if source is not None and source.getInst().getMaster().isSequential() \
                    and source.getInst().getPlacementStatus() != "FIRM":
                window.put(source.getInst(), pin_y(ram, iterm.getMTerm().getName()))
                counts["pin"] += 1
        windows[index, "control"] = window
    # The first tile's sample registers on the straight line from the west
    # pins, spread over the channels of BIT_SAMPLE_CHANNELS
    channels = [int(word) for word in cfg.values.get("BIT_SAMPLE_CHANNELS", "").split()]
    for bit in range(168 if channels else 0):
        pin = tile.findITerm(f"smp_in_data[{bit}]")
        source = driver_of(pin.getNet())
        if source is None or not source.getInst().getMaster().isSequential():
            sys.exit(f"no register drives the first tile's smp_in_data[{bit}]")
        flop = source.getInst()
        box = pin.getBBox()
        y = (box.yMin() + box.yMax()) // 2
        ram = rams[channels[bit % len(channels)]]
        window = Window(y - reach, y + reach, ram.getBBox().xMax() + row_halo, east_limit(ram), spill=12)
        for cell in [flop] + cone(flop, {flop}, depth):
            window.put(cell, y)
        counts["sample"] += 1
        windows["sample", bit] = window

    counts["spilled"] = sum(window.spills for window in windows.values())
    return counts


cof_rams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == cfg.text("COF_RAM")),
                  key=lambda inst: inst.getBBox().xMin())
if "BIT_WINDOW" in cfg.values:
    first_tile = min((inst for inst in block.getInsts() if inst.getMaster().getName() == "vrx_tile"),
                     key=lambda inst: inst.getBBox().xMin())
    host_channel = cfg.text("BIT_HOST_CHANNEL")
    counts = slice_cells(cof_rams, first_tile, host_channel if host_channel == "west" else int(host_channel),
                         int(cfg.number("BIT_FEEDER_OWN_CHANNEL")))
    print("bit slices: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

captured = 0
for ram in sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in ram_masters),
                  key=lambda inst: inst.getName()):
    ram_box = ram.getBBox()
    for iterm in ram.getITerms():
        if not iterm.getMTerm().getName().startswith("A_DOUT[") or iterm.getNet() is None:
            continue
        pin = iterm.getBBox()
        for load in iterm.getNet().getITerms():
            flop = load.getInst()
            if load == iterm or not flop.getMaster().isSequential() or flop.getPlacementStatus() == "FIRM":
                continue
            width = flop.getMaster().getWidth()
            if ram.getOrient() == "R90":
                # pins east: along the row of the pin, stepping east
                row = row_of((pin.yMin() + pin.yMax()) // 2)
                x = snap_x(ram_box.xMax() + row_halo)
                while not free((x, core.yMin() + row * row_height, x + width, core.yMin() + (row + 1) * row_height)):
                    x += snap_x(width + core.xMin()) - core.xMin()
            else:
                # pins north: at the pin's x, stepping north
                x = snap_x((pin.xMin() + pin.xMax()) // 2 - width // 2)
                row = row_of(ram_box.yMax() + row_halo + row_height - 1)
                while not free((x, core.yMin() + row * row_height, x + width, core.yMin() + (row + 1) * row_height)):
                    row += 1
            put(flop, x, row)
            captured += 1

if captured == 0 and "BIT_WINDOW" not in cfg.values:
    sys.exit("no capture register found at any A_DOUT pin")
plan.save(target)
print(f"{captured} capture registers placed")
