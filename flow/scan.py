# =============================================================================
# scan.py                      Scan chains stitched by location
# =============================================================================

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from plan import Plan  # noqa: E402

LOCKUP      = "sg13g2_dllrq_1"
TIE_HIGH    = "sg13g2_tiehi"
SCAN_FLOP   = re.compile(r"^sg13g2_sdf")
BUFFER      = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER    = re.compile(r"^sg13g2_inv_")
TIE         = re.compile(r"^sg13g2_tie(hi|lo)$")
CLOCK_GATE  = {"CLK", "GCLK"}

source, target = sys.argv[1:3]
plan = Plan(source)
block = plan.block
port_buffer = plan.db.findMaster(plan.settings.text("PORT_BUFFER"))
lockup_master = plan.db.findMaster(LOCKUP)
tie_master = plan.db.findMaster(TIE_HIGH)
report_path = os.path.join(os.environ["BUILD_DIR"], "reports", "scan_chains.txt")


def fail(message):
    sys.exit(f"scan: {message}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def input_port(net):
    return next((bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"), None)


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def single_io(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return inputs[0], outputs[0]


def buffered(net):
    """The net behind the buffers that a port net feeds alone."""
    while len(loads(net)) == 1 and BUFFER.match(loads(net)[0].getInst().getMaster().getName()):
        net = single_io(loads(net)[0].getInst())[1].getNet()
    return net


# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------
# A flop's domain is the port its clock comes from, through buffers, clock
# gates and inverters. A flop behind an odd number of inverters launches on
# the falling edge.
roots = {}


def clock_root(net):
    """The clock's port and root net, and whether the net is inverted from the port."""
    seen, inversions = [], 0
    while True:
        if net.getId() in roots:
            root, inverted = roots[net.getId()]
            inversions += inverted
            break
        seen.append((net, inversions))
        port = input_port(net)
        if port is not None:
            root = (port.getName(), buffered(net))
            break
        source_pin = driver(net)
        if source_pin is None:
            fail(f"clock net {net.getName()} has no driver")
        inst = source_pin.getInst()
        names = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
        if CLOCK_GATE <= names:
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(inst.getMaster().getName()):
            net = single_io(inst)[0].getNet()
        elif INVERTER.match(inst.getMaster().getName()):
            net = single_io(inst)[0].getNet()
            inversions += 1
        else:
            fail(f"clock net {net.getName()} is driven by {inst.getName()} ({inst.getMaster().getName()}), "
                 "which is neither a buffer, an inverter nor a clock gate")
    for net, passed in seen:
        roots[net.getId()] = (root, (inversions - passed) % 2)
    return root, inversions % 2


flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().isSequential() and re.match(r"^sg13g2_df", inst.getMaster().getName())]
if plain:
    fail(f"{len(plain)} flops are not scan flops, first {plain[0]}")
if not flops:
    fail("the design has no scan flops")
for flop in flops:
    if flop.findITerm("SCD").getNet() is not None:
        fail(f"{flop.getName()} is stitched already")
    if flop.findITerm("SCE").getNet() is None:
        fail(f"{flop.getName()} has no scan enable")

domain, falling = {}, set()
for flop in flops:
    root, inverted = clock_root(flop.findITerm("CLK").getNet())
    domain[flop.getId()] = root
    if inverted:
        falling.add(flop.getId())
clock_ports = sorted({root[0] for root in domain.values()})

# -----------------------------------------------------------------------------
# Synchronizer first stages
# -----------------------------------------------------------------------------
# A flop whose data comes from a tie or from a flop of another domain is the
# first stage of a synchronizer. A chain must never end on one, because its
# output would then leave the block without the second stage.
def first_stage(flop):
    net = flop.findITerm("D").getNet()
    while net is not None:
        source_pin = driver(net)
        if source_pin is None:
            return False
        inst = source_pin.getInst()
        name = inst.getMaster().getName()
        if TIE.match(name):
            return True
        if SCAN_FLOP.match(name):
            return domain[inst.getId()][0] != domain[flop.getId()][0]
        if not BUFFER.match(name):
            return False
        net = single_io(inst)[0].getNet()
    return False


first_stages = {flop.getId() for flop in flops if first_stage(flop)}

# -----------------------------------------------------------------------------
# Chain ports
# -----------------------------------------------------------------------------
def chain_ports(stem):
    ports = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(rf"{stem}\[(\d+)\]", bterm.getName())
        if match:
            ports[int(match[1])] = bterm
    return [ports[index] for index in sorted(ports)]


scan_ins, scan_outs = chain_ports("scan_in"), chain_ports("scan_out")
if not scan_ins or len(scan_ins) != len(scan_outs):
    fail(f"{len(scan_ins)} scan_in and {len(scan_outs)} scan_out ports")
chains = len(scan_ins)

tiles = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().findMTerm("scan_in[0]")]


def place_near(inst, point):
    core = block.getCoreArea()
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    x = min(max(point[0] - width // 2, core.xMin()), core.xMax() - width)
    y = min(max(point[1] - height // 2, core.yMin()), core.yMax() - height)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def new_inst(master, name, point):
    if block.findInst(name) is not None:
        fail(f"instance {name} exists already")
    inst = odb.dbInst_create(block, master, name)
    place_near(inst, point)
    return inst


def new_net(name):
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    return odb.dbNet_create(block, name)


def chain_start(bterm, label):
    """The buffered net of a scan input and the loads it had before stitching."""
    net = bterm.getNet() or new_net(bterm.getName())
    if bterm.getNet() is None:
        bterm.connect(net)
    net = buffered(net)
    old = loads(net)
    for iterm in old:
        iterm.disconnect()
    if net.getId() == bterm.getNet().getId():
        # Ports get a buffer beside the pin, as buffer_ports gives every other one
        buffer = new_inst(port_buffer, f"{label}_port_buffer", centre(bterm.getBBox()))
        buffer_in, buffer_out = single_io(buffer)
        buffer_in.connect(net)
        net = new_net(f"{label}_buffered")
        buffer_out.connect(net)
    return net, old


def chain_end(bterm, label):
    """The pin that takes the chain's last bit, and what drove it before."""
    net, buffers = bterm.getNet(), []
    if net is None:
        fail(f"{bterm.getName()} has no net")
    source_pin = driver(net)
    while source_pin is not None and BUFFER.match(source_pin.getInst().getMaster().getName()):
        buffers.append(source_pin.getInst())
        net = single_io(source_pin.getInst())[0].getNet()
        source_pin = driver(net)
    if source_pin is None:
        fail(f"{bterm.getName()} is not driven by a cell")
    source_pin.disconnect()
    old = source_pin
    if TIE.match(source_pin.getInst().getMaster().getName()):
        odb.dbInst_destroy(source_pin.getInst())
        old = None
    if not buffers:
        buffer = new_inst(port_buffer, f"{label}_port_buffer", centre(bterm.getBBox()))
        buffer_in, buffer_out = single_io(buffer)
        buffer_out.connect(net)
        return buffer_in, old
    if len(loads(net)) != 1:
        fail(f"{net.getName()} before the port buffer of {bterm.getName()} has {len(loads(net))} loads")
    sink = loads(net)[0]
    sink.disconnect()
    if not list(net.getITerms()) and not list(net.getBTerms()):
        odb.dbNet_destroy(net)
    return sink, old


# -----------------------------------------------------------------------------
# Ordering
# -----------------------------------------------------------------------------
# Flops are split into bands by height, one band a chain, and each band is
# walked in columns from west to east, up one column and down the next. A
# few rounds of 2-opt with both ends held then take out crossings.
COLUMN = plan.dbu(20)


def position(flop):
    return centre(flop.getBBox())


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def serpentine(points):
    columns = {}
    for index, point in enumerate(points):
        columns.setdefault(point[0] // COLUMN, []).append(index)
    order = []
    for turn, column in enumerate(sorted(columns)):
        order += sorted(columns[column], key=lambda index: points[index][1], reverse=turn % 2 == 1)
    return order


def nearest_first(points, start):
    left, order, here = set(range(len(points))), [], start
    while left:
        index = min(left, key=lambda index: distance(here, points[index]))
        order.append(index)
        left.remove(index)
        here = points[index]
    return order


def two_opt(points, order, start, end, rounds=40):
    path = [start] + [points[index] for index in order] + [end]
    order = [None] + list(order) + [None]
    for _ in range(rounds):
        better = False
        for i in range(len(path) - 3):
            a, b = path[i], path[i + 1]
            for j in range(i + 2, len(path) - 1):
                c, d = path[j], path[j + 1]
                if distance(a, c) + distance(b, d) < distance(a, b) + distance(c, d):
                    path[i + 1:j + 1] = path[i + 1:j + 1][::-1]
                    order[i + 1:j + 1] = order[i + 1:j + 1][::-1]
                    b = path[i + 1]
                    better = True
        if not better:
            break
    return order[1:-1]


def order_segment(members, start, end, west_to_east=True):
    points = [position(flop) for flop in members]
    if not points:
        return []
    order = serpentine(points) if west_to_east else nearest_first(points, start)
    order = two_opt(points, order, start, end)
    ordered = [members[index] for index in order]

    # A synchronizer's first stage is moved off the end of the segment
    last = len(ordered) - 1
    while last >= 0 and ordered[last].getId() in first_stages:
        last -= 1
    if last < 0:
        fail(f"segment of {len(ordered)} flops holds only synchronizer first stages")
    ordered.append(ordered.pop(last))
    return ordered


def split_balanced(members, sizes_before, key):
    """Bands of members by key, sized so that the chains' totals come out even."""
    totals, sizes = list(sizes_before), [0] * len(sizes_before)
    for _ in members:
        shortest = min(range(len(totals)), key=lambda index: (totals[index], index))
        totals[shortest] += 1
        sizes[shortest] += 1
    members = sorted(members, key=key)
    bands, first = [], 0
    for size in sizes:
        bands.append(members[first:first + size])
        first += size
    return bands


# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
def output_net(element):
    if isinstance(element, odb.dbNet):
        return element
    return element.findITerm("Q").getNet()


def link(previous, sink):
    """Previous element's output into sink, an SCD or D pin or a chain end pin."""
    sink.connect(output_net(previous))


def lockup(label, previous, clock_net, near):
    """A latch open on the low phase, so that the next stage sees half a period of hold."""
    latch = new_inst(lockup_master, label, near)
    tie = new_inst(tie_master, f"{label}_tie", (near[0], near[1] + latch.getMaster().getHeight()))
    tie_net = new_net(f"{label}_reset")
    tie.findITerm("L_HI").connect(tie_net)
    latch.findITerm("RESET_B").connect(tie_net)
    latch.findITerm("GATE_N").connect(clock_net)
    link(previous, latch.findITerm("D"))
    latch.findITerm("Q").connect(new_net(f"{label}_q"))
    return latch


def stitch(start_net, ordered):
    previous = start_net
    for flop in ordered:
        link(previous, flop.findITerm("SCD"))
        previous = flop
    return previous


def wire(points):
    return sum(distance(a, b) for a, b in zip(points, points[1:])) / plan.units


rows = []

if not tiles:
    # -------------------------------------------------------------------------
    # Tile: one band a chain, each ended by a lockup latch
    # -------------------------------------------------------------------------
    if len(clock_ports) != 1:
        fail(f"flops are clocked from {', '.join(clock_ports)}, the tile has one clock")
    core_root = next(iter(domain.values()))
    bands = split_balanced(flops, [0] * chains, key=lambda flop: position(flop)[1])
    order = sorted(range(chains), key=lambda index: scan_ins[index].getBBox().yMin())
    for band, index in zip(bands, order):
        start, end = scan_ins[index], scan_outs[index]
        start_net, old = chain_start(start, f"scan_in{index}")
        if old:
            fail(f"{start.getName()} drove {len(old)} pins before stitching")
        sink, _ = chain_end(end, f"scan_out{index}")
        ordered = order_segment(band, centre(start.getBBox()), centre(end.getBBox()))
        last = stitch(start_net, ordered)
        latch = lockup(f"scan_lockup{index}", last, core_root[1], centre(sink.getInst().getBBox()))
        link(latch, sink)
        points = [centre(start.getBBox())] + [position(flop) for flop in ordered] + \
                 [position(latch), centre(end.getBBox())]
        rows.append({"from": start.getName(), "to": end.getName(), "flops": len(ordered), "tiles": 0,
                     "lockups": 1, "wire": wire(points), "notes": ""})
else:
    # -------------------------------------------------------------------------
    # Top: west segments, the tile row, the east strip, and the AHB chain
    # -------------------------------------------------------------------------
    clocks = {clock_root(tile.findITerm("core_clk").getNet())[0][0] for tile in tiles}
    if len(clocks) != 1:
        fail(f"tiles are clocked from {', '.join(sorted(clocks))}")
    core_root = clock_root(tiles[0].findITerm("core_clk").getNet())[0]
    core_port = core_root[0]
    other = [port for port in clock_ports if port != core_port]
    if len(other) > 1:
        fail(f"flops are clocked from {', '.join(clock_ports)}, the top has two clocks")
    row_west = min(tile.getBBox().xMin() for tile in tiles)
    row_east = max(tile.getBBox().xMax() for tile in tiles)
    middle = (row_west + row_east) // 2
    core_flops = [flop for flop in flops if domain[flop.getId()][0] == core_port]
    west = [flop for flop in core_flops if position(flop)[0] < middle and flop.getId() not in falling]
    east = [flop for flop in core_flops if position(flop)[0] >= middle and flop.getId() not in falling]
    # Falling-edge flops end each west segment, just before its lockup latch
    late = [flop for flop in core_flops if flop.getId() in falling]

    starts = [chain_start(scan_ins[index], f"scan_in{index}") for index in range(chains)]
    ends = [chain_end(scan_outs[index], f"scan_out{index}") for index in range(chains)]
    first_tiles, last_tiles = [], []
    for index in range(chains):
        old = starts[index][1]
        if len(old) != 1 or not old[0].getInst().getMaster().isBlock():
            fail(f"{scan_ins[index].getName()} did not lead to a tile")
        first_tiles.append(old[0])
        old = ends[index][1]
        if old is None or not old.getInst().getMaster().isBlock():
            fail(f"{scan_outs[index].getName()} did not come from a tile")
        last_tiles.append(old)

    # The tiles' own order, as the netlist joins them
    passes = []
    for index in range(chains):
        tile_pin, names = first_tiles[index], []
        while True:
            names.append(tile_pin.getInst().getName())
            out_pin = tile_pin.getInst().findITerm(f"scan_out[{index}]")
            if out_pin.getId() == last_tiles[index].getId():
                break
            next_pins = loads(out_pin.getNet()) if out_pin.getNet() else []
            if len(next_pins) != 1 or not next_pins[0].getInst().getMaster().isBlock() or len(names) > len(tiles):
                fail(f"chain {index} does not run from tile to tile after {names[-1]}")
            tile_pin = next_pins[0]
        passes.append(names)

    west_bands = split_balanced(west, [0] * chains, key=lambda flop: position(flop)[1])
    late_bands = split_balanced(late, [len(band) for band in west_bands], key=lambda flop: position(flop)[1])
    east_bands = split_balanced(east, [len(band) + len(more) for band, more in zip(west_bands, late_bands)],
                                key=lambda flop: position(flop)[1])
    order = sorted(range(chains), key=lambda index: scan_ins[index].getBBox().yMin())
    for west_band, late_band, east_band, index in zip(west_bands, late_bands, east_bands, order):
        start_net, _ = starts[index]
        tile_in, tile_out = first_tiles[index], last_tiles[index]
        sink, _ = ends[index]

        # West segment, then a lockup latch at the first tile's pin. The tile's
        # first flop is clocked about 1.2 ns into the tile's own tree, and the
        # top's last west flop from a tap of the trunk, so a latch open on the
        # low phase gives the hop half a period of hold whatever the skew.
        entry = centre(tile_in.getBBox())
        ordered_late = order_segment(late_band, position(late_band[0]), entry) if late_band else []
        ordered_west = order_segment(west_band, centre(scan_ins[index].getBBox()),
                                     position(ordered_late[0]) if ordered_late else entry)
        last = stitch(start_net, ordered_west)
        last = stitch(output_net(last), ordered_late)
        ordered_west += ordered_late
        latch = lockup(f"scan_west_lockup{index}", last, core_root[1], (entry[0] - plan.dbu(10), entry[1]))
        link(latch, tile_in)

        # East strip, from the last tile to the port
        exit_net = new_net(f"scan_tile_out{index}")
        tile_out.connect(exit_net)
        ordered_east = order_segment(east_band, centre(tile_out.getBBox()), centre(scan_outs[index].getBBox()))
        last = stitch(exit_net, ordered_east)
        link(last, sink)

        points_west = [centre(scan_ins[index].getBBox())] + [position(flop) for flop in ordered_west] + \
                      [position(latch), entry]
        points_east = [centre(tile_out.getBBox())] + [position(flop) for flop in ordered_east] + \
                      [centre(scan_outs[index].getBBox())]
        rows.append({"from": scan_ins[index].getName(), "to": scan_outs[index].getName(),
                     "flops": len(ordered_west) + len(ordered_east), "tiles": len(passes[index]), "lockups": 1,
                     "wire": wire(points_west) + wire(points_east),
                     "notes": f"{len(ordered_west)} west ({len(ordered_late)} on the falling edge), "
                              f"{' '.join(passes[index])}, {len(ordered_east)} east"})

    # AHB chain, from its input pin back to its output pin on the same edge
    if other:
        ahb_flops = [flop for flop in flops if domain[flop.getId()][0] == other[0]]
        start, end = block.findBTerm("scan_ahb_in"), block.findBTerm("scan_ahb_out")
        if start is None or end is None:
            fail(f"{len(ahb_flops)} flops are clocked from {other[0]}, but scan_ahb_in or scan_ahb_out is missing")
        start_net, old = chain_start(start, "scan_ahb_in")
        if old:
            fail(f"scan_ahb_in drove {len(old)} pins before stitching")
        sink, _ = chain_end(end, "scan_ahb_out")
        ordered = order_segment(ahb_flops, centre(start.getBBox()), centre(end.getBBox()), west_to_east=False)
        last = stitch(start_net, ordered)
        link(last, sink)
        points = [centre(start.getBBox())] + [position(flop) for flop in ordered] + [centre(end.getBBox())]
        rows.append({"from": start.getName(), "to": end.getName(), "flops": len(ordered), "tiles": 0,
                     "lockups": 0, "wire": wire(points), "notes": f"clock {other[0]}"})

block.globalConnect(False, False)

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
stitched = sum(row["flops"] for row in rows)
if stitched != len(flops):
    fail(f"{stitched} of {len(flops)} scan flops are in a chain")
lines = [f"Scan chains of {block.getName()}, stitched by location after global placement",
         "",
         f"{'chain':<14} {'from':<14} {'to':<14} {'flops':>6} {'tiles':>6} {'lockups':>8} {'wire (um)':>10}  notes",
         f"{'-' * 14} {'-' * 14} {'-' * 14} {'-' * 6} {'-' * 6} {'-' * 8} {'-' * 10}  {'-' * 5}"]
for number, row in enumerate(rows):
    lines.append(f"{number:<14} {row['from']:<14} {row['to']:<14} {row['flops']:>6} {row['tiles']:>6} "
                 f"{row['lockups']:>8} {row['wire']:>10.0f}  {row['notes']}")
lengths = [row["flops"] for row in rows[:chains]]
lines += ["",
          f"scan flops             {len(flops)}",
          f"core chains            {chains}, {min(lengths)} to {max(lengths)} {'own ' if tiles else ''}flops each",
          f"clock ports            {', '.join(clock_ports)}",
          f"synchronizer stages    {len(first_stages)} first stages, none at a segment end",
          f"wire estimate          {sum(row['wire'] for row in rows):,.0f} um (Manhattan, pin to pin)"]
if tiles:
    lines.append(f"falling-edge flops     {len(falling)}, at the end of the west segments")
    lines.append("Flops are the top's own. Each core chain also runs through the tiles' chains of its index.")
os.makedirs(os.path.dirname(report_path), exist_ok=True)
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
plan.save(target)
