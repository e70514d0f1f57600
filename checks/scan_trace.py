#!/usr/bin/env python3
# =============================================================================
# scan_trace.py  Scan chains of a netlist, traced from scan_out
# =============================================================================
#
# Usage: scan_trace.py NETLIST.json OUTPUT_DIR [TOP]
# Reads the Yosys JSON of a scan netlist and writes chains.svh for the flush
# bench, celltypes.txt (every cell type used) and unconnected.txt (types whose
# instances connect nothing, such as taps and decaps).

import json
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
OTHER_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"FAIL scan_trace: {message}")
    sys.exit(1)


if len(sys.argv) < 3:
    fail("usage: scan_trace.py NETLIST.json OUTPUT_DIR [TOP]")
top = sys.argv[3] if len(sys.argv) > 3 else "qru"
try:
    with open(sys.argv[1]) as handle:
        module = json.load(handle)["modules"][top]
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read module {top} from {sys.argv[1]}: {error}")

ports = module["ports"]
cells = module["cells"]
for name in ("scan_in", "scan_out", "scan_en"):
    if name not in ports:
        fail(f"the netlist has no port {name}")
if len(ports["scan_in"]["bits"]) != CHAINS or len(ports["scan_out"]["bits"]) != CHAINS:
    fail(f"scan_in and scan_out must have {CHAINS} bits")

# -----------------------------------------------------------------------------
# Drivers of every bit
# -----------------------------------------------------------------------------

drivers = {}
for name, port in ports.items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            drivers.setdefault(bit, []).append(("port", name, index))

unknown_direction = set()
for name, cell in cells.items():
    directions = cell.get("port_directions")
    if directions is None and cell["connections"]:
        unknown_direction.add(cell["type"])
        continue
    if directions is None:
        continue
    for pin, bits in cell["connections"].items():
        if directions.get(pin) in ("output", "inout"):
            for bit in bits:
                drivers.setdefault(bit, []).append(("cell", name, pin))
if unknown_direction:
    fail(f"no pin directions for {sorted(unknown_direction)[:5]}")


def describe(driver):
    kind, name, pin = driver
    if kind == "port":
        return f"port {name}[{pin}]"
    return f"{name}/{pin} ({cells[name]['type']})"


def single_bit(cell_name, pin):
    bits = cells[cell_name]["connections"].get(pin)
    if not bits or len(bits) != 1:
        return None
    return bits[0]


# -----------------------------------------------------------------------------
# Trace each chain backwards
# -----------------------------------------------------------------------------

scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell["type"])}
plain_flops = sorted(name for name, cell in cells.items()
                     if OTHER_FLOP.match(cell["type"]) and name not in scan_flops)
owner = {}
lengths = []
inversions = []
errors = []
for chain in range(CHAINS):
    bit = ports["scan_out"]["bits"][chain]
    flops = []
    inverters = 0
    buffers = 0
    broken = None
    for _ in range(len(cells) + 2):
        if isinstance(bit, str):
            broken = f"reaches the constant {bit}"
            break
        found = drivers.get(bit, [])
        if len(found) != 1:
            broken = f"net bit {bit} has {len(found)} drivers" + \
                     (f": {', '.join(describe(d) for d in found[:3])}" if found else "")
            break
        kind, name, pin = found[0]
        if kind == "port":
            if name == "scan_in" and pin == chain:
                break
            broken = f"reaches {describe(found[0])} instead of scan_in[{chain}]"
            break
        cell_type = cells[name]["type"]
        if name in scan_flops and pin == "QN":
            if name in owner:
                broken = f"meets {name} again, already on chain {owner[name]}"
                break
            owner[name] = chain
            flops.append(name)
            bit = single_bit(name, "SI")
        elif BUFFER.match(cell_type) and pin == "Y":
            buffers += 1
            bit = single_bit(name, "A")
        elif INVERTER.match(cell_type) and pin == "Y":
            inverters += 1
            bit = single_bit(name, "A")
        else:
            broken = f"driven by {describe(found[0])} after {len(flops)} flops"
            break
        if bit is None:
            broken = f"{name} has no single-bit input on the scan path"
            break
    else:
        broken = "does not end"
    parity = (len(flops) + inverters) % 2
    print(f"chain {chain}: {len(flops):5d} flops, {inverters} inverters, {buffers} buffers, "
          f"{'inverting' if parity else 'non-inverting'}" + (f", BROKEN: {broken}" if broken else ""))
    if broken:
        errors.append(f"chain {chain} {broken}")
    lengths.append(len(flops))
    inversions.append(parity)

# -----------------------------------------------------------------------------
# Coverage and balance
# -----------------------------------------------------------------------------

unstitched = sorted(scan_flops - set(owner))
print(f"scan flops {len(scan_flops)}, on chains {len(owner)}, unstitched {len(unstitched)}, "
      f"other flops and latches {len(plain_flops)}")
if unstitched:
    errors.append(f"{len(unstitched)} scan flops on no chain, e.g. {', '.join(unstitched[:3])}")
if plain_flops:
    errors.append(f"{len(plain_flops)} flops or latches without scan, e.g. {', '.join(plain_flops[:3])}")
if not errors and max(lengths) - min(lengths) > 1:
    errors.append(f"chains differ by {max(lengths) - min(lengths)} flops, more than one")
if not errors and min(lengths) == 0:
    errors.append("a chain has no flop")

# -----------------------------------------------------------------------------
# Bench header and model lists
# -----------------------------------------------------------------------------

output = sys.argv[2]
with open(f"{output}/chains.svh", "w") as handle:
    handle.write("localparam int CHAINS = %d;\n" % CHAINS)
    handle.write("localparam int LONGEST = %d;\n" % max(max(lengths), 1))
    handle.write("\nfunction automatic int chain_length(input int chain);\n  case (chain)\n")
    for chain, length in enumerate(lengths):
        handle.write(f"    {chain}: return {length};\n")
    handle.write("    default: return 0;\n  endcase\nendfunction\n")
    handle.write("\nfunction automatic bit chain_invert(input int chain);\n  case (chain)\n")
    for chain, parity in enumerate(inversions):
        handle.write(f"    {chain}: return {parity};\n")
    handle.write("    default: return 0;\n  endcase\nendfunction\n")

types = sorted({cell["type"] for cell in cells.values()})
with open(f"{output}/celltypes.txt", "w") as handle:
    handle.write("\n".join(types) + "\n")

connected = {cell["type"] for cell in cells.values() if cell["connections"]}
with open(f"{output}/unconnected.txt", "w") as handle:
    handle.write("".join(f"{cell_type}\n" for cell_type in types if cell_type not in connected))

if errors:
    for error in errors:
        print(f"  {error}")
    fail(f"{len(errors)} faults in the chains")
print(f"PASS scan_trace: {CHAINS} chains, {sum(lengths)} flops")
