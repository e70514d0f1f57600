=======================
qru release 1.0 notes
=======================

Release 1.0 of the qru block is tag ``v1.0`` on commit 1b1c0ad. The block
is not signed off: the sign-off command's verdict on it is not SIGNOFF
PASS, and the misses below stand in signoff/pending.

What the release holds
======================

* The frozen RTL (LANES = 3, frozen at commit 344f807), the bit-exact
  model, the bench and its own checks.
* The constraints of modes func and shift.
* The flow from synthesis to GDS: floorplan with the fixed outline (die
  261.900 by 175.500 um), power grid, scan, placement, clock tree, global
  route with its repair, detailed route (stopped after iteration 1), the
  ECO by threshold-voltage swaps, fill and the final stage. The reroute
  stage is in the flow but left out by default (``FLOW_REROUTE=1``), since
  it takes about five hours.
* The hand-off views: ``make views`` builds GDS, LEF, Liberty at SS, TT and
  FF, the netlists, SPEF and the SDC of both modes. The LEF and the three
  Liberty files are committed in views/. The Liberty files were built by
  commit 1b1c0ad from run 020's final database, and the LEF built from it
  equals the committed one of commit fe8d03c. Power and IR drop figures
  rest on the specification's estimated SRAM power and the SRAMs'
  typical-only timing views, and are estimates. The views describe a block
  whose route is not finished.

How it was built
================

Run 020 (runs/020) built every stage from the floorplan on commit 99d0b94,
synthesis being up to date by its content stamp from run 019's build,
which began empty. Commit 1b1c0ad adds only records and the rebuilt views
to it, so its flow inputs are the same by content. From a clean checkout
of 1b1c0ad, with the build folder linked to that build,
``make signoff SIGNOFF_ARGS=--record`` found every stage up to date,
rebuilt the views, and ran the sign-off command and the own checks; then
``signoff run signoff/qru.toml --release`` ran on the same results in the
same checkout, with the run's record of figures in runs/signoff.csv.

Sign-off verdicts
=================

``make signoff SIGNOFF_ARGS=--record``:

.. code-block:: text

   SIGNOFF OPEN qru (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/qru.toml --release``:

.. code-block:: text

   SIGNOFF FAIL qru (not signed off): 25 passed; failed: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, levels, faults

Under the release bars an open item fails, so the five open checks of
the first run fail here; the record check passed, its 17 figures within
2% of those that the first run wrote to runs/signoff.csv. The release run
took 38 minutes.

The own checks (``make -k checks``) passed except the clock tree check:
``FAIL clock_tree: register skew 97.2 ps at SS, limit 50.0 ps``.

Open items
==========

Each stands in signoff/pending with its figure (run 020):

* routing: the route stops after iteration 1 with 8,318 router markers;
  sign-off's routing check reads 7,146 rule hits and 839 shorts, no open.
* drc: 463 hits in 11 rules of the kit deck that stock blocks do not
  have, M4 spacing and bends first, inside the lane array.
* lvs: 389 shorts between nets, the supplies among them; no open.
* slack: setup at SS in mode func misses by 76.4 ps on 58 of 35,154
  endpoints (1.27 ns in all), from the broadcast operand registers to the
  lanes' product registers. Hold passes at every corner.
* electrical: slew over 320 ps on 45 pins at SS, 22 at TT and 23 at FF,
  worst 363.7 ps. Capacitance passes.
* clock_skew (own check): register skew 97.2 ps at SS against the plan's
  50 ps.
* cell_count: 142,920 placed cells against the specification's estimate
  of about 49,000.
* swap_cycles: the first swap of a tone lengthens it by up to 125 cycles
  at LANES = 4 and each later swap takes up to 42, against 32 a swap in
  the schedule; every tone meets its budget, with a least margin of 3
  cycles, (16, 1, 0) at 285 of 288.

Closed in the release: the function (bench at LANES = 3 and 4, mutants,
coverage, equivalence and gate-level simulation of the routed netlist),
the constraints, hold at SS, TT and FF, port register skew (37.2 ps at
SS), clock slew (34.0 ps at TT), IR drop (2.24% VDD, 2.12% VSS, an
estimate), power (86.8 mW on the workload at TT, an estimate), the fixed
outline at 63.5% utilization, the routing layers and reserved M7 tracks,
and the committed views against the built ones.
