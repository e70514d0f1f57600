# =============================================================================
# m7_reserved.py  No block shape on the chip's reserved M7 tracks
# =============================================================================
#
# Run as: openroad -python -exit checks/m7_reserved.py DATABASE [LEF]
# Every third M7 track, counted from the first M7 track of the block, belongs
# to the chip. The obstructions that reserve them are the only shapes allowed
# there. Signal and clock wires, vias, supply wires and pins are all checked,
# each against the track's wire plus the minimum M7 spacing. The abstract LEF,
# where given, must leave the same tracks open, keep every other M7 track
# closed, and draw nothing on M8 or M9.

import bisect
import os
import sys

import odb


def fail(message):
    print(f"FAIL m7_reserved: {message}")
    sys.exit(1)


if len(sys.argv) < 2:
    fail("no database given")
for path in sys.argv[1:3]:
    if not os.path.isfile(path):
        fail(f"no file at {path}")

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

# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

scale = block.getDbUnitsPerMicron()
if len(sys.argv) > 2:
    library = odb.read_lef(db, sys.argv[2])
    master = library.findMaster(block.getName()) if library else None
    if master is None:
        fail(f"{sys.argv[2]} has no macro {block.getName()}")
    die = block.getDieArea()
    if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        fail(f"the LEF is {master.getWidth() / scale:.3f} by {master.getHeight() / scale:.3f} um, "
             f"the die {die.dx() / scale:.3f} by {die.dy() / scale:.3f} um")

    shapes = [(box, "LEF obstruction") for box in master.getObstructions()]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            shapes += [(box, f"LEF pin {mterm.getName()}") for box in mpin.getGeometry()]

    # Reserved tracks open, M8 and M9 empty
    chip_layers = {"M8", "M9"}
    open_reserved = set(reserved)
    covered = {track: [] for track in tracks if track not in open_reserved}
    for box, what in shapes:
        name = box.getTechLayer().getName() if box.getTechLayer() else ""
        if name in chip_layers:
            violations.append((f"{what} on {name}", box.xMin(), box.xMax(), None))
        if box.getTechLayer() != layer:
            continue
        check_box(box.xMin(), box.xMax(), what)
        low = bisect.bisect_left(tracks, box.xMin() + half)
        high = bisect.bisect_right(tracks, box.xMax() - half)
        for track in tracks[low:high]:
            if track in covered:
                covered[track].append((box.yMin(), box.yMax()))

    # Every other track closed over the die. The gap at each end of a supply
    # pin, where the obstruction stops short of it, is at most two pitches.
    gap = 2 * layer.getPitch()
    open_tracks = []
    for track, spans in covered.items():
        reach = die.yMin()
        for low, high in sorted(spans):
            if low - reach > gap:
                break
            reach = max(reach, high)
        if die.yMax() - reach > gap:
            open_tracks.append(track)
    for track in open_tracks[:20]:
        print(f"  block track at {track / scale:.3f} um not obstructed over the die in the LEF")
    print(f"m7_reserved: LEF {sys.argv[2]}, {len(shapes)} shapes, "
          f"{len(covered) - len(open_tracks)} of {len(covered)} block tracks closed")

for what, xlo, xhi, track in violations[:20]:
    if track is None:
        print(f"  {what}")
        continue
    print(f"  {what}: x {xlo / scale:.3f} to {xhi / scale:.3f} um on the track at {track / scale:.3f} um")
if violations:
    fail(f"{len(violations)} shapes on reserved M7 tracks or on M8 and M9")
if len(sys.argv) > 2 and open_tracks:
    fail(f"{len(open_tracks)} block M7 tracks open in the LEF")
print("PASS m7_reserved")
