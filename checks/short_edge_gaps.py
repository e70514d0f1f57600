# =============================================================================
# short_edge_gaps.py  Gaps at short edges on M1, M2 and M3 of a GDS
# =============================================================================
#
# Run as: $PYTHON_EXE checks/short_edge_gaps.py GDS [--top qru] [--out DIR]
#
# The kit's design rules give the spacing of two M1, M2 or M3 edges by their
# lengths: 18 nm where both are over 36 nm (S.1), 25 nm where one is over
# 36 nm and the other is not (S.2), 27 nm where both lie from 24 to 36 nm
# (S.3) and 31 nm where both are under 24 nm (S.4-5). The flow's KLayout deck,
# which sign-off runs, drops each of its spacing markers that touches an edge
# of another length class than the rule's, so that a gap between a short edge
# and a long one is reported by none of the four rules. This check measures
# every gap on the whole layout, not in windows, with whole edges and the
# Euclidean metric (edges at 90 degrees or more to each other are not
# compared, as in the deck), and classes each by the lengths of its two
# edges:
#
#   under_18   any gap under 18 nm, whatever the edges (no rule allows it)
#   s2_25      a short edge (36 nm or less) against a long one, under 25 nm
#   s3_27      both edges from 24 to 36 nm, under 27 nm
#   s45_31     both edges under 24 nm, under 31 nm
#
# A gap under 18 nm between a short and a long edge counts in under_18 and in
# s2_25. The check fails on any gap under 18 nm, and when it cannot read the
# GDS, find the top cell or find shapes on a layer. The other three classes
# are measured and printed, not judged: the kit's own cells and a stock block
# break them (the flow's gcd design on this kit, routed by the stock flow,
# gives 156, 3 and 56 on M1 and 8, 0 and 2 on M3, and no gap under 18 nm). It reads drawn shapes (datatype 0)
# as the deck does. M4 to M7 are not measured here: the deck's spacing rules
# there do not class edges by length.

import argparse
import os
import sys

import klayout.db as kdb

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
SHORT_NM = 36
SHORTEST_NM = 24
CLASSES = ("under_18", "s2_25", "s3_27", "s45_31")


def fail(message):
    print(f"FAIL short_edge_gaps: {message}")
    sys.exit(1)


def classify(gap_nm, len1_nm, len2_nm):
    """Classes of one gap by the lengths of its two edges, in nm."""
    found = []
    if gap_nm < 18:
        found.append("under_18")
    short1, short2 = len1_nm <= SHORT_NM, len2_nm <= SHORT_NM
    if short1 != short2 and gap_nm < 25:
        found.append("s2_25")
    if all(SHORTEST_NM <= n <= SHORT_NM for n in (len1_nm, len2_nm)) and gap_nm < 27:
        found.append("s3_27")
    if len1_nm < SHORTEST_NM and len2_nm < SHORTEST_NM and gap_nm < 31:
        found.append("s45_31")
    return found


def gap_place(pair):
    """Middle of the gap between the two edges of a pair, in database units."""
    e1, e2 = pair.first, pair.second
    if e1.dy() == 0 and e2.dy() == 0:
        low = max(min(e1.x1, e1.x2), min(e2.x1, e2.x2))
        high = min(max(e1.x1, e1.x2), max(e2.x1, e2.x2))
        return (low + high) / 2, (e1.y1 + e2.y1) / 2
    if e1.dx() == 0 and e2.dx() == 0:
        low = max(min(e1.y1, e1.y2), min(e2.y1, e2.y2))
        high = min(max(e1.y1, e1.y2), max(e2.y1, e2.y2))
        return (e1.x1 + e2.x1) / 2, (low + high) / 2
    box = pair.bbox()
    return (box.left + box.right) / 2, (box.bottom + box.top) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="qru")
    parser.add_argument("--out", default=None, help="folder for the list of places")
    parser.add_argument("--show", type=int, default=5, help="places printed per layer and class")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no file at {args.gds}")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    dbu_nm = layout.dbu * 1000.0

    places = []
    total = 0
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            fail(f"no layer {number}/{datatype} ({name}) in {args.gds}")
        region = kdb.Region(layout.begin_shapes(top, index))
        if region.is_empty():
            fail(f"no shapes on {name} ({number}/{datatype}) under {args.top}")
        region.merged_semantics = True
        pairs = region.space_check(int(round(31 / dbu_nm)), True, kdb.Metrics.Euclidian)
        counts = dict.fromkeys(CLASSES, 0)
        shown = dict.fromkeys(CLASSES, 0)
        for pair in pairs.each():
            gap_nm = pair.distance() * dbu_nm
            len1_nm = pair.first.length() * dbu_nm
            len2_nm = pair.second.length() * dbu_nm
            found = classify(gap_nm, len1_nm, len2_nm)
            if not found:
                continue
            x_dbu, y_dbu = gap_place(pair)
            x_um, y_um = x_dbu * layout.dbu, y_dbu * layout.dbu
            for cls in found:
                counts[cls] += 1
                places.append(f"{name} {cls} {x_um:.3f} {y_um:.3f} gap {gap_nm:.1f} nm "
                              f"edges {len1_nm:.1f} {len2_nm:.1f} nm")
                if shown[cls] < args.show:
                    shown[cls] += 1
                    print(f"  {name} {cls} at ({x_um:.3f}, {y_um:.3f}) um: gap {gap_nm:.1f} nm "
                          f"between edges of {len1_nm:.1f} and {len2_nm:.1f} nm")
        line = " ".join(f"{cls} {counts[cls]}" for cls in CLASSES)
        print(f"short_edge_gaps {name}: {region.count()} polygons, {line}")
        total += counts["under_18"]

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "places.txt"), "w") as handle:
            handle.write("# layer class x_um y_um gap edges, from checks/short_edge_gaps.py\n")
            handle.write("\n".join(places) + ("\n" if places else ""))
    if total:
        fail(f"{total} gaps under 18 nm on M1 to M3 in {args.gds}")
    print(f"PASS short_edge_gaps: no gap under 18 nm on M1 to M3 in {args.gds}"
          " (the other classes are printed above, not judged)")


if __name__ == "__main__":
    main()
