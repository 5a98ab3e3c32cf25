# =============================================================================
# strip_guides.py              Global route with guides removed
# =============================================================================
#
# Run as: openroad -python -exit tests/cases/route_detour/strip_guides.py GOOD.odb BAD.odb [NET]
# Without a net, every net loses its guides.

import sys

import odb

good, bad = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, good)
block = db.getChip().getBlock()
if len(sys.argv) > 3:
    nets = [block.findNet(sys.argv[3])]
    if nets[0] is None:
        sys.exit(f"no net {sys.argv[3]} in {good}")
else:
    nets = block.getNets()

removed = 0
for net in nets:
    for guide in list(net.getGuides()):
        odb.dbGuide.destroy(guide)
        removed += 1
print(f"removed {removed} guides")
odb.write_db(db, bad)
