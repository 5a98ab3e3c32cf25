# =============================================================================
# capture.py                   RAM supply pads and capture registers
# =============================================================================

import math
import os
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


def free(box):
    return all(box[2] <= other[0] or box[0] >= other[2] or box[3] <= other[1] or box[1] >= other[3]
               for other in occupied)


def snap_x(x):
    return core.xMin() + math.ceil((x - core.xMin()) / site_width) * site_width


def row_of(y):
    return (y - core.yMin()) // row_height


def put(inst, x, row):
    width = inst.getMaster().getWidth()
    inst.setOrient("R0" if row % 2 == 0 else "MX")
    inst.setLocation(x, core.yMin() + row * row_height)
    inst.setPlacementStatus("FIRM")
    occupied.append((x, core.yMin() + row * row_height, x + width, core.yMin() + (row + 1) * row_height))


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
            if load == iterm or not flop.getMaster().isSequential():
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

if captured == 0:
    sys.exit("no capture register found at any A_DOUT pin")
plan.save(target)
print(f"{captured} capture registers placed")
