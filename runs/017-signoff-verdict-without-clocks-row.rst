==================================================================
Run 017: sign-off verdict of run 016's database, clocks row gone
==================================================================

Run 016 ended SIGNOFF FAIL only because the pending row qru:clocks had
nothing left to cover; commit 8c42e9b removed the row, and no run had
given the verdict since. ``signoff run signoff/qru.toml -j 6 --record
--out build/signoff/run017`` (signoff 1.6d) ran whole from commit 8b6110a on
the same database as run 016: flow run ``r014``, the frozen RTL's route
after iteration 1 of the detailed route, filled without the ECO
(``FLOW_ECO=0``), with the final stage, GDS and views of run 016. The
stages up to the route come from commit c3fa6e6, equal to 8b6110a by their
content stamps (``make`` reported every stage up to 5_3_eco with its
inputs unchanged). This is not a run from a clean checkout. It took 44.5
minutes, the routing check last at 2,670 s.

Verdict
=======

.. code-block:: text

   SIGNOFF OPEN qru (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, levels, faults, record

clocks now passes (10 of 10 items), and every check that failed is under
its pending row. The figures written to runs/signoff.csv equal run 016's
(setup at SS -77.3 ps, hold at FF -4.5 ps, 116,901 synthesized cells,
1,026,550 um of wire, 86.4 mW), so the figures table of runs/016 stands
for this run too; no figure was read again apart from the verdict and the
per-check counts below.

=========== ============ ======================================
Check       Items passed State
=========== ============ ======================================
lvs         6 of 7       open (350 shorts, runs/016)
electrical  7 of 13      open (slew)
slack       33 of 36     open (setup at SS, hold at FF)
drc         3 of 17      open
routing     4 of 37      open
=========== ============ ======================================

The ECO's route (runs/018) was first started while this run's layout
checks ran; the kernel killed the router at 29 GB after 11 minutes, when
the machine's 47 GB ran out. The router has run alone since.
