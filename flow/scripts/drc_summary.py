# ==============================================================================
# drc_summary.py  Markers of a KLayout DRC report by rule
# ==============================================================================
#
# Run as: $PYTHON_EXE flow/scripts/drc_summary.py REPORT.lyrdb [--places N] [--list FILE]
#
# Prints one line for each rule with markers, the most first, with the first
# N places (middle of the marker's box, in um, in the top cell's coordinates,
# or in a cell's own, named before them, where the deck ran hierarchically
# and found the marker inside that cell), then the total. A rule whose
# name in the deck is blank (the flow's deck gives M1.S.2 the name '  ') is
# named by the first word of its description. Fails when the report cannot be
# read or holds no rule at all, since a deck that ran writes every rule it has.
# --list FILE also writes every marker as 'LAYER RULE x y' (the middle of its
# box in um; LAYER is the rule name's first field, such as M4 or V3), the
# places file that flow/scripts/drc_places.py reads with --class RULE; it
# fails on a marker that lies inside a cell other than the top, whose place
# in the top it cannot give.

import argparse
import os
import sys

import klayout.db as kdb
import klayout.rdb as rdb


def fail(message):
    print(f"FAIL drc_summary: {message}")
    sys.exit(1)


def value_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--places", type=int, default=3)
    parser.add_argument("--top", default="qru")
    parser.add_argument("--list")
    args = parser.parse_args()
    if not os.path.isfile(args.report):
        fail(f"no file at {args.report}")
    database = rdb.ReportDatabase("")
    try:
        database.load(args.report)
    except RuntimeError as error:
        fail(f"cannot read {args.report}: {error}")
    categories = list(database.each_category())
    if not categories:
        fail(f"{args.report} holds no rule")

    names = {}
    for category in categories:
        name = category.name().strip() or category.description.split()[0]
        names[category.rdb_id()] = name
    counts = {}
    places = {}
    listed = []
    for item in database.each_item():
        name = names.get(item.category_id())
        if name is None:
            fail(f"a marker of {args.report} has no rule")
        counts[name] = counts.get(name, 0) + 1
        if args.list:
            cell = database.cell_by_id(item.cell_id())
            if cell is not None and cell.name() != args.top:
                fail(f"a marker of {name} lies inside cell {cell.name()}, not in the top {args.top}")
            boxes = [value_box(value) for value in item.each_value()]
            boxes = [box for box in boxes if box is not None]
            if not boxes:
                fail(f"a marker of {name} has no shape")
            centre = boxes[0].center()
            listed.append(f"{name.split('.')[0]} {name} {centre.x:.4f} {centre.y:.4f}\n")
        if len(places.setdefault(name, [])) < args.places:
            for value in item.each_value():
                box = value_box(value)
                if box is not None:
                    centre = box.center()
                    cell = database.cell_by_id(item.cell_id())
                    inside = "" if cell is None or cell.name() == args.top else f"{cell.name()}:"
                    places[name].append(f"{inside}({centre.x:.3f}, {centre.y:.3f})")
                    break
    for name, count in sorted(counts.items(), key=lambda pair: (-pair[1], pair[0])):
        print(f"drc_summary {name} {count} {' '.join(places[name])}")
    print(f"drc_summary total {sum(counts.values())} markers in {len(counts)} of "
          f"{len(categories)} rules of {args.report}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("# layer rule x y (um), from " + args.report + "\n")
            handle.writelines(listed)
        print(f"drc_summary: {len(listed)} markers listed in {args.list}")


if __name__ == "__main__":
    main()
