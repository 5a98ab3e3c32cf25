# =============================================================================
# floorplan.py                 Detection tile outline, rows and pins
# =============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from plan import Plan, write_pin_view  # noqa: E402

source, target, view = sys.argv[1:4]
plan = Plan(source)
cfg = plan.settings

width, height = cfg.numbers("DIE_SIZE")
plan.outline(width, height, cfg.numbers("CORE_MARGINS"))
plan.routing_layers()


def twin(name):
    """The east twin of a west pin: the same bit with in and out swapped."""
    swapped = re.sub(r"(^|_)(in|out)(_|$|\[)", lambda m: m[1] + ("out" if m[2] == "in" else "in") + m[3], name, count=1)
    if swapped == name:
        sys.exit(f"{name} has no in or out in its name, so it has no twin")
    return swapped


# -----------------------------------------------------------------------------
# Side pin tracks
# -----------------------------------------------------------------------------
side_layer = cfg.text("SIDE_PIN_LAYER")
pitch = plan.dbu(cfg.number("SIDE_TRACK_PITCH"))
offset = plan.dbu(cfg.number("SIDE_TRACK_OFFSET"))
step = int(cfg.number("SIDE_PIN_TRACKS"))

length = cfg.number("PIN_LENGTH")
pin_width = cfg.number("SIDE_PIN_WIDTH")
tracks = (plan.block.getDieArea().yMax() - offset) // pitch + 1


def evenly_spaced():
    """West pins in WEST_PIN_ORDER, SIDE_PIN_TRACKS apart, centred on the edge."""
    west = [bit for base in cfg.words("WEST_PIN_ORDER") for bit in plan.bus_bits(base)]
    first = (tracks - 1 - step * (len(west) - 1)) // 2
    if first < 1:
        sys.exit(f"{len(west)} pins at {step} tracks each do not fit on the west edge")
    print(f"{len(west)} pin pairs, first track {first}, {step} tracks apart")
    return {name: first + step * index for index, name in enumerate(west)}


def track_of(microns):
    return round((plan.dbu(microns) - offset) / pitch)


def bit_range(word):
    """The bits of a port, or those of name[low:high] in that order."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return plan.bus_bits(word)
    return [f"{match[1]}[{bit}]" for bit in range(int(match[2]), int(match[3]) + 1)]


def bit_windows():
    """West pins by the coefficient RAMs' bit windows at the top.

    Bit i of every turned coefficient RAM has its A_DIN, A_DOUT and A_BM pins
    in one window of COF_WINDOW um, so cof_in_data[64r + i] stands in window i
    near A_DOUT[i]. The low group fills the edge below bit 0's window, then
    the gap between the two halves of the RAM's bits, LOW_PIN_TRACKS apart.
    The window group takes the tracks left in the windows, one pin a window
    before a second.
    """
    height = cfg.number("COF_WINDOW")
    bits = int(cfg.number("COF_WINDOW_BITS"))
    bottoms = cfg.numbers("COF_WINDOW_BOTTOM")
    douts = cfg.numbers("COF_DOUT_OFFSET")
    rams = int(cfg.number("COF_RAMS"))
    windows = []
    for half, (bottom, dout) in enumerate(zip(bottoms, douts)):
        for index in range(bits):
            low = bottom + index * height
            windows.append((track_of(low) + 1, track_of(low + height) - 1, track_of(low + dout)))
    tracks_of = {}
    used = set()

    def take(name, track):
        if any(abs(track - other) < step for other in used):
            sys.exit(f"{name}: track {track} is closer than {step} tracks to another pin")
        tracks_of[name] = track
        used.add(track)

    data = plan.bus_bits("cof_in_data")
    if len(data) != rams * len(windows):
        sys.exit(f"{len(data)} coefficient bits for {len(windows)} windows of {rams} RAMs")
    for bit, (low, high, dout) in enumerate(windows):
        span = step * (rams - 1)
        first = min(max(dout - span // 2, low), high - span)
        for ram in range(rams):
            track = first + step * ram
            if not low <= track <= high:
                sys.exit(f"cof_in_data[{64 * ram + bit}] at track {track} leaves window {bit}")
            take(f"cof_in_data[{64 * ram + bit}]", track)

    low_step = int(cfg.number("LOW_PIN_TRACKS"))
    spans = {"LOW_PIN_ORDER": (track_of(cfg.number("LOW_PIN_BOTTOM")), windows[0][0] - step),
             "GAP_PIN_ORDER": (windows[bits - 1][1] + step, windows[bits][0] - step)}
    for setting, (start, end) in spans.items():
        group = [bit for word in cfg.words(setting) for bit in bit_range(word)]
        slots = range(start, end + 1, low_step)
        if len(slots) < len(group):
            sys.exit(f"{len(group)} pins of {setting} for {len(slots)} tracks")
        for name, track in zip(group, slots):
            tracks_of[name] = track
            used.add(track)

    window_group = [bit for word in cfg.words("WINDOW_PIN_ORDER") for bit in bit_range(word)]
    free = []
    for rank in range(int(cfg.number("WINDOW_PIN_RANKS"))):
        for low, high, dout in windows:
            spare = [track for track in range(low, high + 1)
                     if all(abs(track - other) >= step for other in used)]
            if spare:
                # the spare track farthest from the coefficient pins
                track = max(spare, key=lambda candidate: abs(candidate - dout))
                used.add(track)
                free.append((rank, track))
    if len(free) < len(window_group):
        sys.exit(f"{len(window_group)} pins of the window group for {len(free)} spare tracks")
    for name, (_, track) in zip(window_group, sorted(free)):
        tracks_of[name] = track
    print(f"{len(tracks_of)} pin pairs: {len(data)} in {len(windows)} bit windows, "
          f"{len(tracks_of) - len(data) - len(window_group)} below and between the halves, "
          f"{len(window_group)} beside them")
    return tracks_of


# -----------------------------------------------------------------------------
# West and east pins
# -----------------------------------------------------------------------------
# Every west pin and its east twin share one Metal3 track, so that the wires
# across the abutment channel at the top stay straight.
west = bit_windows() if "COF_WINDOW" in cfg.values else evenly_spaced()
view_rows = []
for name, track in sorted(west.items(), key=lambda item: item[1]):
    y = offset + track * pitch
    for edge, pin in (("west", name), ("east", twin(name))):
        box = plan.pin(pin, side_layer, edge, y, length, pin_width)
        direction = plan.block.findBTerm(pin).getIoType()
        x = plan.microns((box[0] + box[2]) // 2)
        view_rows.append((edge, side_layer, x, plan.microns(y), direction, pin))

# -----------------------------------------------------------------------------
# North pins
# -----------------------------------------------------------------------------
north_layer = cfg.text("NORTH_PIN_LAYER")
north_pitch = plan.dbu(cfg.number("NORTH_TRACK_PITCH"))
north_step = plan.dbu(cfg.number("NORTH_PIN_STEP"))
north = [bit for base in cfg.words("NORTH_PIN_ORDER") for bit in plan.bus_bits(base)]
die = plan.block.getDieArea()
centre = (die.xMin() + die.xMax()) // 2
start = centre - north_step * (len(north) - 1) // 2
for index, name in enumerate(north):
    x = (start + index * north_step) // north_pitch * north_pitch
    box = plan.pin(name, north_layer, "north", x, length, cfg.number("NORTH_PIN_WIDTH"))
    y = plan.microns((box[1] + box[3]) // 2)
    view_rows.append(("north", north_layer, plan.microns(x), y, plan.block.findBTerm(name).getIoType(), name))

# -----------------------------------------------------------------------------
# Every signal port placed
# -----------------------------------------------------------------------------
placed = {row[5] for row in view_rows}
loose = sorted(bterm.getName() for bterm in plan.signal_bterms() if bterm.getName() not in placed)
if loose:
    sys.exit(f"ports without a place in the pin order: {' '.join(loose[:10])}")

write_pin_view(view, plan.block.getName(), view_rows)
plan.save(target)
print(f"{len(west)} pin pairs on {side_layer}; {len(north)} north pins")
