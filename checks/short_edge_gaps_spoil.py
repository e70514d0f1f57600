# =============================================================================
# short_edge_gaps_spoil.py  Known inputs for checks/short_edge_gaps.py
# =============================================================================
#
# Run as: $PYTHON_EXE checks/short_edge_gaps_spoil.py DIR
#
# Writes DIR/clean.gds and DIR/bad.gds, each with a top cell qru and shapes on
# M1, M2 and M3 (19/0, 20/0, 30/0). In both, two long wires 18 nm wide run
# 18 nm apart on each layer, which the kit allows. bad.gds adds on M1 the tip
# of an 18 nm wide stub 15 nm from the side of a long wire: a short edge
# (18 nm) against a long one, which the flow's deck drops from M1.S.1 and
# from M1.S.2 alike, and which the check must count under_18 and s2_25.

import os
import sys

import klayout.db as kdb


def write(path, spoil):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("qru")
    for number in (19, 20, 30):
        index = layout.layer(number, 0)
        # Two long wires, 1 um long, 18 nm wide, 18 nm apart (nm units)
        top.shapes(index).insert(kdb.Box(0, 0, 1000, 18))
        top.shapes(index).insert(kdb.Box(0, 36, 1000, 54))
    if spoil:
        # A vertical stub 18 nm wide whose top end stands 15 nm below the first wire
        top.shapes(layout.layer(19, 0)).insert(kdb.Box(400, -215, 418, -15))
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        print("usage: short_edge_gaps_spoil.py DIR")
        sys.exit(2)
    os.makedirs(sys.argv[1], exist_ok=True)
    write(os.path.join(sys.argv[1], "clean.gds"), False)
    write(os.path.join(sys.argv[1], "bad.gds"), True)
    print(f"short_edge_gaps_spoil: wrote clean.gds and bad.gds in {sys.argv[1]}")


if __name__ == "__main__":
    main()
