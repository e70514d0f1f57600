#!/usr/bin/env python3
"""Clock arrivals of two readings of one tree, compared leaf by leaf.

Usage: clock_arrivals.py REFERENCE OTHER [OTHER ...]

Each file is a sink dump of checks/clock_tree.tcl (QRU_ARRIVALS=PREFIX gives
PREFIX.SS, PREFIX.TT and PREFIX.FF), one sink a line, fields apart by tabs: kind, pin,
arrival in ps, x and y in database units, clock net. For each file the
script prints the register and clock gate arrival ranges, and for each
OTHER the mean and standard deviation, over the leaf nets that both files
hold, of the reference's mean register arrival on the net minus the
other's. It is a diagnostic, not a pass or fail check: it stops with an
error on a line it cannot read or when two files share no leaf net.
"""

import statistics
import sys
from collections import defaultdict


def read(path):
    kinds = defaultdict(list)
    leaves = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            try:
                kind, _pin, arrival, _x, _y, net = line.rstrip("\n").split("\t")
                arrival = float(arrival)
            except ValueError:
                sys.exit(f"clock_arrivals: {path}, line {number} not read: {line.strip()}")
            kinds[kind].append(arrival)
            if kind == "registers":
                leaves[net].append(arrival)
    if not kinds["registers"]:
        sys.exit(f"clock_arrivals: {path} holds no register")
    return kinds, {net: statistics.mean(values) for net, values in leaves.items()}


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    readings = [(path, *read(path)) for path in sys.argv[1:]]
    for path, kinds, _ in readings:
        registers = kinds["registers"]
        line = f"{path}: registers {min(registers):.1f} to {max(registers):.1f} ps, skew {max(registers) - min(registers):.1f} ps"
        if kinds["gates"]:
            line += f", clock gates {min(kinds['gates']):.1f} to {max(kinds['gates']):.1f} ps"
        print(line)
    reference, _, reference_leaves = readings[0]
    for path, _, leaves in readings[1:]:
        common = sorted(set(reference_leaves) & set(leaves))
        if not common:
            sys.exit(f"clock_arrivals: {reference} and {path} share no leaf net")
        differences = [reference_leaves[net] - leaves[net] for net in common]
        print(f"{reference} minus {path}: {len(common)} leaf nets, mean {statistics.mean(differences):+.1f} ps, "
              f"standard deviation {statistics.pstdev(differences):.1f} ps, "
              f"from {min(differences):+.1f} to {max(differences):+.1f} ps")


if __name__ == "__main__":
    main()
