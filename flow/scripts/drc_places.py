# ==============================================================================
# drc_places.py  Places of a layout check against the detailed router's markers
# ==============================================================================
#
# Run as: python3 flow/scripts/drc_places.py PLACES ROUTER_REPORT [--class under_18] [--near 0.05]
#
# PLACES is the list that checks/short_edge_gaps.py writes (--out DIR gives
# DIR/places.txt: layer, class, x and y in um, one place a line). ROUTER_REPORT
# is the report of detailed_route -output_drc (violation type, sources and
# bbox on a layer). For each place of the class, it counts the router's
# markers on the same layer whose box, widened by --near um on every side,
# holds the place, and prints by layer how many places the router's own
# check had marked and the first places it had not. Judges nothing; fails on
# a missing file or a line of either file that it cannot read.

import argparse
import os
import re
import sys
from collections import defaultdict

BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")


def fail(message):
    print(f"FAIL drc_places: {message}")
    sys.exit(1)


def read_markers(path):
    markers = defaultdict(list)
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("srcs:") or not line.strip():
                continue
            else:
                match = BBOX.match(line)
                if match is None or kind is None:
                    fail(f"{path}:{number}: unread line: {line.rstrip()}")
                x1, y1, x2, y2 = (float(match.group(i)) for i in range(1, 5))
                markers[match.group(5)].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), kind))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("places")
    parser.add_argument("router_report")
    parser.add_argument("--class", dest="cls", default="under_18")
    parser.add_argument("--near", type=float, default=0.05)
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()
    for path in (args.places, args.router_report):
        if not os.path.isfile(path):
            fail(f"no file at {path}")
    markers = read_markers(args.router_report)
    total = sum(len(boxes) for boxes in markers.values())
    print(f"drc_places: {total} router markers in {args.router_report}")

    marked = defaultdict(int)
    unmarked = defaultdict(list)
    kinds = defaultdict(lambda: defaultdict(int))
    seen = 0
    with open(args.places) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                layer, cls, x, y = fields[0], fields[1], float(fields[2]), float(fields[3])
            except (IndexError, ValueError):
                fail(f"{args.places}:{number}: unread line: {line.rstrip()}")
            if cls != args.cls:
                continue
            seen += 1
            hits = [box for box in markers.get(layer, [])
                    if box[0] - args.near <= x <= box[2] + args.near and box[1] - args.near <= y <= box[3] + args.near]
            if hits:
                marked[layer] += 1
                for kind in sorted({box[4] for box in hits}):
                    kinds[layer][kind] += 1
            else:
                unmarked[layer].append(f"({x:.3f}, {y:.3f})")
    for layer in sorted(set(marked) | set(unmarked)):
        count = marked[layer] + len(unmarked[layer])
        by_kind = ", ".join(f"{kind} {n}" for kind, n in sorted(kinds[layer].items(), key=lambda p: -p[1]))
        print(f"drc_places {layer}: {marked[layer]} of {count} {args.cls} places inside a router marker"
              f" ({by_kind or 'none'}); not marked: {' '.join(unmarked[layer][:args.show]) or 'none'}")
    print(f"drc_places: {seen} {args.cls} places read from {args.places}")


if __name__ == "__main__":
    main()
