================================================================
Run 007: clock tree and global route, detailed route not reached
================================================================

Commit 93690dc (RTL as in run 004, LANES = 3) went through ``make signoff``
from synthesis in a fresh build folder (flow run ``qru``, 4 threads for the
placement and tree stages, 8 for routing). Synthesis and placement repeated
run 004 exactly: -727.3 ps after repair_design, -160.0 ps and -71.2 ns after
repair_timing, which also shows the stamped flow rebuilds from committed
files.

The clock tree stage took 16 minutes. Setup at SS fell to -230.4 ps with the
tree built and the port budgets read again, and repair_timing brought it to
-195.8 ps (TNS -183.4 ns). Hold repair inserted 19,547 buffers and left
-62.0 ps at SS and -47.6 ps at FF. Cell area rose from 25,927 to 28,026 um2
(63% of the core).

.. code-block:: text

   clock arrivals at SS after the tree (propagated, placement parasitics)
   clock gates (214)          233.4 .. 415.1 ps
   registers (16,101)         361.1 .. 508.7 ps, mean 445.7
   SRAM clock pins (7)        358.6 .. 521.3 ps

The tree builder put the 214 clock gates on its macro tree and the
registers on a register tree of their own, then balanced the two only at
the root. The gated branches arrive up to 150 ps after the free ones, and
one SRAM (u_qbank3) was hung on a leaf of the gate tree, 88.8 um away, so
it is clocked 160 ps after the nearest SRAM. The setup misses after the tree
are the run-004 families plus this skew.

Global route took 17 minutes with no overflow on any layer (38.9% of the
derated resources used, M2 the fullest). With global-route parasitics,
setup read -539.9 ps (TNS -995.9 ns) and hold -162.6 ps at SS and -188.1 ps
at FF. repair_design added 1,046 buffers, setup repair 84, hold repair 542,
and the detailed placement that follows failed (DPL-0036): 18 egress
registers (u_egress.skid_beat, tone_queue, m_axis_tdata) found no legal
site near the east edge, with 155,930 cells placed. The route stage had run
3 hours 41 minutes by then, most of it in repair at global route.

Not reached in this run: detailed route, fill, final database, GDS, the
whole sign-off run, the power and IR analysis, and the own layout checks on
a routed database.

Causes to act on before the next pass, in order: the clock gates on a tree
of their own (build one tree with the gates as ordinary sinks, or balance
the gated branches after the tree by insert_buffer on the free leaves), the
SRAM clock pins hung by distance rather than arrival, the local density at
the egress registers behind the east-edge pins (a placement padding or a
lower density there before hold buffers arrive), and the hold buffers on
the scan data inputs, which are most of the 19,547.
