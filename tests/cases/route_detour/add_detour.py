# =============================================================================
# add_detour.py                Global route with one net sent far away
# =============================================================================
#
# Run as: openroad -python -exit tests/cases/route_detour/add_detour.py GOOD.odb BAD.odb NET
# The net's guides gain a loop from its first gcell to the far end of the core
# and back, one gcell row apart, along the core's longer side.

import bisect
import sys

import odb

good, bad, name = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, good)
block = db.getChip().getBlock()
net = block.findNet(name)
if net is None or not list(net.getGuides()):
    sys.exit(f"no routed net {name} in {good}")

tech = db.getTech()
grid = block.getGCellGrid()
core = block.getCoreArea()
die = block.getDieArea()
start = list(net.getGuides())[0].getBox()

# Long side of the core
horizontal = core.dx() >= core.dy()
if horizontal:
    along, across = sorted(grid.getGridX()), sorted(grid.getGridY())
    along_end, across_end = die.xMax(), die.yMax()
    here, side = start.xCenter(), start.yCenter()
    low, high = core.xMin(), core.xMax()
    run_layer, join_layer = tech.findLayer("Metal3"), tech.findLayer("Metal4")
else:
    along, across = sorted(grid.getGridY()), sorted(grid.getGridX())
    along_end, across_end = die.yMax(), die.xMax()
    here, side = start.yCenter(), start.xCenter()
    low, high = core.yMin(), core.yMax()
    run_layer, join_layer = tech.findLayer("Metal4"), tech.findLayer("Metal3")


def gcell(lines, value):
    return bisect.bisect_right(lines, value) - 1


def span(lines, first, last, end):
    return lines[first], lines[last + 1] if last + 1 < len(lines) else end


def guide(layer, along_index, across_index):
    along_low, along_high = span(along, *along_index, along_end)
    across_low, across_high = span(across, *across_index, across_end)
    if horizontal:
        box = odb.Rect(along_low, across_low, along_high, across_high)
    else:
        box = odb.Rect(across_low, along_low, across_high, along_high)
    odb.dbGuide.create(net, layer, layer, box, False)
    return max(box.dx(), box.dy())


# Loop to the far end
first = gcell(along, here)
far = gcell(along, low) if here - low > high - here else gcell(along, high - 1)
row = gcell(across, side)
other = row + 1 if row + 1 < len(across) else row - 1
ends = (min(first, far), max(first, far))
length = guide(run_layer, ends, (row, row))
length += guide(run_layer, ends, (other, other))
length += guide(join_layer, (far, far), (min(row, other), max(row, other)))

print(f"{name}: a loop of {length / block.getDbUnitsPerMicron():.1f} um of guides "
      f"from gcell {first} to gcell {far} of {len(along)}")
odb.write_db(db, bad)
