# ==============================================================================
# drc_tiled.py  Run-time copy of the flow's DRC deck that runs flat in tiles
# ==============================================================================
#
# Run as: python3 flow/scripts/drc_tiled.py DECK OUT [--tile 20] [--threads 6]
#
# The flow's deck (platforms/asap7/drc/asap7.lydrc) sets tiles of 1 mm and
# then KLayout's deep (hierarchical) mode, which turns tiling off, so its
# rules run one after another on one core: on the interconnect of run 033's
# tree-stage layout it had not ended after 2 h 21 min. This copy changes
# three lines and no rule: tiles of TILE um (the deck's 1 um tile border
# stays, wider than any of its spacing values), no deep mode, and THREADS
# threads, so that the tiles run side by side. The copy is written into the
# build folder for the whole-die DRC report (make flow-drc) and is not
# committed. Fails if any of the three lines is not found exactly once.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("deck")
parser.add_argument("out")
parser.add_argument("--tile", type=float, default=20.0)
parser.add_argument("--threads", type=int, default=6)
args = parser.parse_args()

with open(args.deck, newline="") as handle:
    lines = handle.read().split("\n")

changes = [
    (re.compile(r"^tiles\(1000\.um\)\r?$"), f"tiles({args.tile:g}.um)"),
    (re.compile(r"^deep\r?$"), "# deep mode left out: flat, in tiles (flow/scripts/drc_tiled.py)"),
    (re.compile(r"^threads\(\d+\)\r?$"), f"threads({args.threads})"),
]
for pattern, text in changes:
    found = [number for number, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        print(f"FAIL drc_tiled: {len(found)} lines of {args.deck} match {pattern.pattern}, expected 1")
        sys.exit(1)
    ending = "\r" if lines[found[0]].endswith("\r") else ""
    lines[found[0]] = text + ending

with open(args.out, "w", newline="") as handle:
    handle.write("\n".join(lines))
print(f"drc_tiled: {args.out} runs flat in tiles of {args.tile:g} um on {args.threads} threads")
