# =============================================================================
# m7_reserved.py  No block shape on the chip's reserved M7 tracks
# =============================================================================
#
# Run as: openroad -python -exit checks/m7_reserved.py DATABASE
# Every third M7 track, counted from the first M7 track of the block, belongs
# to the chip. The obstructions that reserve them are the only shapes allowed
# there. Signal and clock wires, vias, supply wires and pins are all checked,
# each against the track's wire plus the minimum M7 spacing.

import bisect
import os
import sys

import odb


def fail(message):
    print(f"FAIL m7_reserved: {message}")
    sys.exit(1)


if len(sys.argv) < 2:
    fail("no database given")
if not os.path.isfile(sys.argv[1]):
    fail(f"no database at {sys.argv[1]}")

db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    fail(f"cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
tech = db.getTech()
layer = tech.findLayer("M7")
grid = block.findTrackGrid(layer)
if grid is None:
    fail("the block has no M7 track grid")

# Reserved track centres
tracks = sorted(grid.getGridX())
if not tracks:
    fail("the M7 track grid is empty")
reserved = tracks[0::3]
half = layer.getWidth() // 2

# A shape must keep the minimum spacing from the chip's wire on the track, so
# the keep-out is half a wire width plus the spacing, and touching it fails.
keep_out = half + layer.getSpacing()
print(f"m7_reserved: {len(tracks)} M7 tracks, {len(reserved)} reserved, "
      f"first at {tracks[0] / block.getDbUnitsPerMicron():.3f} um")

violations = []


def check_box(xlo, xhi, what):
    index = bisect.bisect_left(reserved, xlo - keep_out + 1)
    if index < len(reserved) and reserved[index] - keep_out < xhi:
        violations.append((what, xlo, xhi, reserved[index]))


# Obstructions: only the reservations themselves may lie on M7
reservations = 0
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() != layer:
        continue
    centre = (box.xMin() + box.xMax()) // 2
    index = bisect.bisect_left(reserved, centre)
    if index < len(reserved) and reserved[index] == centre:
        reservations += 1
        continue
    check_box(box.xMin(), box.xMax(), "obstruction")
if reservations != len(reserved):
    fail(f"{reservations} reservation obstructions for {len(reserved)} reserved tracks")

# Supply wires
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                for box in sbox.getViaBoxes([]):
                    if box.getTechLayer() == layer:
                        check_box(box.xMin(), box.xMax(), f"via of {net.getName()}")
            elif sbox.getTechLayer() == layer:
                check_box(sbox.xMin(), sbox.xMax(), f"strap of {net.getName()}")

# Signal and clock wires
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x = shape.point.getX()
                for box in via.getBoxes():
                    if box.getTechLayer() == layer:
                        check_box(x + box.xMin(), x + box.xMax(), f"via of {net.getName()}")
            elif item.getTechLayer() == layer:
                check_box(item.xMin(), item.xMax(), f"wire of {net.getName()}")

# Block pins
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() == layer:
                check_box(box.xMin(), box.xMax(), f"pin {bterm.getName()}")

scale = block.getDbUnitsPerMicron()
for what, xlo, xhi, track in violations[:20]:
    print(f"  {what}: x {xlo / scale:.3f} to {xhi / scale:.3f} um on the track at {track / scale:.3f} um")
if violations:
    fail(f"{len(violations)} shapes on reserved M7 tracks")
print("PASS m7_reserved")
