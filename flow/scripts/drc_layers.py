# ==============================================================================
# drc_layers.py  Copy of a GDS with its interconnect layers only
# ==============================================================================
#
# Run as: python3 flow/scripts/drc_layers.py IN.gds OUT.gds
#
# Keeps the layers from M1 (19) up, vias and pins included, and drops the
# front-end layers below it (well, fin, gate, active, cuts to V0), which lie
# only inside the kit's cells. The whole-die DRC report (make flow-drc) runs
# the deck on this copy: on the whole GDS of run 033's tree stage its front-end
# rules held 18 GB for 30 minutes on one core without reaching a metal rule.

import sys

import klayout.db as kdb

if len(sys.argv) != 3:
    print("usage: drc_layers.py IN.gds OUT.gds")
    sys.exit(2)
layout = kdb.Layout()
layout.read(sys.argv[1])
dropped = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 19:
        layout.delete_layer(index)
        dropped += 1
if dropped == 0:
    print(f"FAIL drc_layers: no front-end layer found in {sys.argv[1]}")
    sys.exit(1)
layout.write(sys.argv[2])
print(f"drc_layers: {dropped} front-end layers dropped, {len(layout.layer_indexes())} kept in {sys.argv[2]}")
