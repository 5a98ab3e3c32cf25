# =============================================================================
# floorplan.py                 Receiver slice outline, macros, tiles and pins
# =============================================================================

import bisect
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from plan import Plan, write_pin_view  # noqa: E402

source, target, view = sys.argv[1:4]
plan = Plan(source)
cfg = plan.settings
block = plan.block
site = plan.site(cfg.text("SITE"))
site_width, row_height = site.getWidth(), site.getHeight()
track_y = plan.dbu(cfg.number("SIDE_TRACK_PITCH"))


def across(microns):
    """Rounded up to whole sites, so that macros and tiles keep the Metal2 track grid."""
    return math.ceil(plan.dbu(microns) / site_width) * site_width


def find_macros(master_name, pattern):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        match = re.search(pattern, inst.getName())
        if not match:
            sys.exit(f"{inst.getName()} is a {master_name} outside the plan's names")
        found[match[0]] = inst
    return found


def place(inst, x, y, orient, halo):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    margin = plan.dbu(halo)
    odb.dbBox_create(inst, margin, margin, margin, margin)


# -----------------------------------------------------------------------------
# Tiles in chain order
# -----------------------------------------------------------------------------
# A tile's position follows from its mode strap: the tile p places from the
# west gets mode 7 - p, tied in the netlist.
def strap_value(inst):
    value = 0
    for bit in range(3):
        iterm = inst.findITerm(f"tile_mode[{bit}]")
        net = iterm.getNet() if iterm else None
        driver = None
        if net is not None:
            driver = next((other.getInst().getMaster().getName() for other in net.getITerms()
                           if other.isOutputSignal()), None)
        if driver == "sg13g2_tiehi":
            value |= 1 << bit
        elif driver != "sg13g2_tielo":
            sys.exit(f"{inst.getName()}: tile_mode[{bit}] is not tied")
    return value


tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "vrx_tile"]
if len(tiles) != 6:
    sys.exit(f"{len(tiles)} tiles in the netlist, the plan has 6")
tiles.sort(key=lambda inst: 7 - strap_value(inst))
positions = [7 - strap_value(inst) for inst in tiles]
if positions != [1, 2, 3, 4, 5, 6]:
    sys.exit(f"the tiles' straps give positions {positions}")

tile_master = tiles[0].getMaster()
tile_width, tile_height = tile_master.getWidth(), tile_master.getHeight()

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The width adds up the west strip, the RAM strip, the tile row and the east
# strip. The height is the tile row and the north margin, in whole rows.
left, bottom, right, top = (plan.dbu(value) for value in cfg.numbers("CORE_MARGINS"))
cof_master = plan.db.findMaster(cfg.text("COF_RAM"))
cof_width, cof_height = cof_master.getHeight(), cof_master.getWidth()
if "COF_RAM_CHANNELS" in cfg.values:
    channels = cfg.numbers("COF_RAM_CHANNELS")
else:
    channels = 4 * [cfg.number("COF_RAM_CHANNEL")]
if len(channels) != 4:
    sys.exit(f"COF_RAM_CHANNELS gives {len(channels)} widths, the plan has 4 coefficient RAMs")
cof_pitches = [across(plan.microns(cof_width) + channel) for channel in channels]
tile_pitch = across(plan.microns(tile_width) + cfg.number("TILE_CHANNEL"))

ram_x = left + across(cfg.number("WEST_STRIP"))
tile_x = ram_x + sum(cof_pitches)
core_right = tile_x + 5 * tile_pitch + tile_width + across(cfg.number("EAST_STRIP"))
columns = (core_right - left) // site_width
rows = math.ceil((tile_height + plan.dbu(cfg.number("NORTH_MARGIN"))) / row_height)
die_width = left + columns * site_width + right
die_height = bottom + rows * row_height + top
block.setDieArea(odb.Rect(0, 0, die_width, die_height))
for row in range(rows):
    orient = "R0" if row % 2 == 0 else "MX"
    odb.dbRow_create(block, f"ROW_{row}", site, left, bottom + row * row_height, orient, "HORIZONTAL",
                     columns, site_width)
block.setCoreArea(odb.Rect(left, bottom, left + columns * site_width, bottom + rows * row_height))
plan.routing_layers()
core = block.getCoreArea()

# -----------------------------------------------------------------------------
# RAMs
# -----------------------------------------------------------------------------
# The small RAMs sit along the south edge, mirrored so that their pins face
# the channel above them. The coefficient RAMs stand turned above that channel
# with their pins east, each followed by the channel of its capture registers.
halo = cfg.number("MACRO_HALO")
small = {}
small.update(find_macros(cfg.text("ERR_RAM"), r"err_ram\d"))
small.update(find_macros(cfg.text("BITS_RAM"), r"bits_ram"))
small_height = max(inst.getMaster().getHeight() for inst in small.values())
x = ram_x
for name in cfg.words("SOUTH_RAM_ORDER"):
    if name not in small:
        sys.exit(f"{name} is not in the netlist")
    place(small[name], x, core.yMin(), "MX", halo)
    x += across(plan.microns(small[name].getMaster().getWidth()) + cfg.number("SOUTH_RAM_GAP"))
if x > tile_x:
    sys.exit("the south RAM row runs into the tile row")

# With COF_RAM_LEVEL the coefficient RAMs' north edges stand level with the
# tiles', so that the margin above both holds the clock trunk, and the south
# channel takes what is left of the height.
cof = find_macros(cfg.text("COF_RAM"), r"cof_ram\d")
if int(cfg.values.get("COF_RAM_LEVEL", "0")):
    cof_y = (core.yMin() + tile_height - cof_height) // track_y * track_y
    if cof_y - core.yMin() - small_height < plan.dbu(cfg.number("SOUTH_CHANNEL_MIN")):
        sys.exit(f"the south channel of {plan.microns(cof_y - core.yMin() - small_height):.2f} um "
                 "is below SOUTH_CHANNEL_MIN")
else:
    cof_y = core.yMin() + small_height + plan.dbu(cfg.number("SOUTH_CHANNEL"))
    cof_y = math.ceil(cof_y / track_y) * track_y
if cof_y + cof_height > core.yMax():
    sys.exit("the coefficient RAMs do not fit under the north edge")
x = ram_x
for index in range(4):
    place(cof[f"cof_ram{index}"], x, cof_y, "R90", halo)
    x += cof_pitches[index]

# -----------------------------------------------------------------------------
# Tiles and their channels
# -----------------------------------------------------------------------------
# Tiles stand flush with the south core edge, whose y is a whole number of
# Metal3 tracks, so that each twin pair meets on one track across a channel.
if core.yMin() % track_y:
    sys.exit("the south core edge is off the Metal3 track grid")
for index, inst in enumerate(tiles):
    x = tile_x + index * tile_pitch
    inst.setOrient("R0")
    inst.setLocation(x, core.yMin())
    inst.setPlacementStatus("FIRM")
    if index:
        odb.dbBlockage_create(block, x - (tile_pitch - tile_width), core.yMin(), x, core.yMin() + tile_height)

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
side_layer = cfg.text("SIDE_PIN_LAYER")
step = int(cfg.number("SIDE_PIN_TRACKS"))
length = cfg.number("PIN_LENGTH")
pin_width = cfg.number("SIDE_PIN_WIDTH")
tracks = die_height // track_y
view_rows = []
for edge in ("west", "east"):
    names = [bit for base in cfg.words(f"{edge.upper()}_PIN_ORDER") for bit in plan.bus_bits(base)]
    track = (tracks - step * (len(names) - 1)) // 2

    # NAME_PIN_FOLLOW puts each bit of a port at the height of the same bit
    # of a first-tile pin, and the other pins on the tracks left between them
    followed = {}
    if f"{edge.upper()}_PIN_FOLLOW" in cfg.values:
        port, tile_pin = cfg.words(f"{edge.upper()}_PIN_FOLLOW")
        for name in plan.bus_bits(port):
            box = tiles[0].findITerm(tile_pin + name[len(port):]).getBBox()
            followed[name] = round((box.yMin() + box.yMax()) / 2 / track_y)
        names = [name for name in names if name not in followed]
    taken = sorted(followed.values())
    if f"{edge.upper()}_PIN_BOTTOM" in cfg.values:
        track = round(plan.dbu(cfg.number(f"{edge.upper()}_PIN_BOTTOM")) / track_y)
    # NAME_PIN_AT lifts the pins from a given one on to a given height
    lifts = cfg.words(f"{edge.upper()}_PIN_AT") if f"{edge.upper()}_PIN_AT" in cfg.values else []
    lifts = {lifts[index]: float(lifts[index + 1]) for index in range(0, len(lifts), 2)}
    if track < 2:
        sys.exit(f"{len(names)} pins do not fit on the {edge} edge")
    placements = [(name, track) for name, track in followed.items()]
    for name in names:
        if name in lifts:
            track = max(track, round(plan.dbu(lifts[name]) / track_y))
        while any(abs(track - other) < step for other in taken[bisect.bisect_left(taken, track - step):][:2]):
            track += 1
        if track > tracks - 2:
            sys.exit(f"{len(names)} pins do not fit on the {edge} edge")
        placements.append((name, track))
        track += step
    for name, track in sorted(placements, key=lambda item: item[1]):
        y = track * track_y
        box = plan.pin(name, side_layer, edge, y, length, pin_width)
        view_rows.append((edge, side_layer, plan.microns((box[0] + box[2]) // 2), plan.microns(y),
                          block.findBTerm(name).getIoType(), name))

placed = {row[5] for row in view_rows}
loose = sorted(bterm.getName() for bterm in plan.signal_bterms() if bterm.getName() not in placed)
if loose:
    sys.exit(f"ports without a place in the pin order: {' '.join(loose[:10])}")

# -----------------------------------------------------------------------------
# Coefficient bit windows
# -----------------------------------------------------------------------------
# With BIT_WINDOW every coefficient bit enters the first tile inside the
# window of its A_DOUT pin, as the tile's pin order intends.
if "BIT_WINDOW" in cfg.values:
    reach = plan.dbu(cfg.number("BIT_WINDOW")) // 2
    ram = cof["cof_ram3"]
    misses = []
    for bit in range(64):
        dout = ram.findITerm(f"A_DOUT[{bit}]").getBBox()
        centre = (dout.yMin() + dout.yMax()) // 2
        for word in range(4):
            pin = tiles[0].findITerm(f"cof_in_data[{64 * word + bit}]").getBBox()
            if abs((pin.yMin() + pin.yMax()) // 2 - centre) > reach:
                misses.append(f"cof_in_data[{64 * word + bit}]")
    if misses:
        sys.exit(f"{len(misses)} coefficient pins of the first tile lie outside their bit windows: "
                 f"{' '.join(misses[:8])}")

write_pin_view(view, block.getName(), view_rows)
plan.save(target)
print(f"die {plan.microns(die_width):.2f} x {plan.microns(die_height):.2f} um "
      f"({plan.microns(die_width) * plan.microns(die_height):,.0f} um2), "
      f"tile channel {plan.microns(tile_pitch - tile_width):.2f} um, "
      f"RAM channels {' '.join(f'{plan.microns(pitch - cof_width):.2f}' for pitch in cof_pitches)} um, "
      f"south channel {plan.microns(cof_y - core.yMin() - small_height):.2f} um")
