==================================================
Run 021: clock arrivals by estimate and extraction
==================================================

Run 019's own clock tree check read 116.7 ps of register skew at SS with
extracted parasitics, against 40.6 ps estimated after the tree stage, and
run 019 did not look into which branches were late. This run reads the
clock arrival of every register of run 019 three ways and tries one fix at
global route. It ran no flow stage and no route: each reading is an
OpenROAD session on a copy of a database of run 019, with the libraries,
constraints (mode func, SS, late arrivals with the constraints' derates)
and sinks of checks/clock_tree.tcl. The commit of this record gives that check two
options for this, and checks/clock_arrivals.py compares its sink dumps leaf
by leaf:

.. code-block:: text

   QRU_ODB=4_cts.odb QRU_ARRIVALS=cts openroad -no_init -exit checks/clock_tree.tcl
   QRU_ODB=5_1_global_route.odb QRU_ESTIMATE=global_route QRU_ARRIVALS=grt openroad -no_init -exit checks/clock_tree.tcl
   QRU_ODB=final.odb QRU_SPEF=final.spef QRU_ARRIVALS=ext openroad -no_init -exit checks/clock_tree.tcl
   python3 checks/clock_arrivals.py ext.SS cts.SS grt.SS

The first two ran with the committed check; the extracted reading ran
with a scratch copy of the check's corner session, before the options
existed, and gave the same register range as the check's run on that
database (489.8 to 606.6 ps). The wire model trials further down and the
path reports ran from scratch copies too, which are not kept. The trial of
the fix is commit 1ed461c on branch ``clock-grt``.

Three readings of one tree
==========================

=========================== ================= ================ =============
Parasitics                  Registers, ps     Register skew,   Clock gates,
                                              ps               ps
=========================== ================= ================ =============
tree stage (4_cts.odb,      454.2 to 494.9    40.6             275.5 to 417.2
placement estimate, clock
wires at M5's resistance
and capacitance)
global route                505.1 to 605.6    100.5            335.6 to 482.0
(5_1_global_route.odb,
estimate_parasitics
-global_routing)
extracted (final database,  489.8 to 606.6    116.7            341.9 to 478.1
flow extraction)
=========================== ================= ================ =============

Taken leaf net by leaf net (the mean arrival of the registers on each),
the extracted arrival lies 59.9 ps after the tree stage's estimate, with a
standard deviation of 22.5 ps, and 4.3 ps before the global route's, with
a deviation of 10.5 ps. The leaves of the free branches at the west edge
come 19 to 20 ps later than estimated; the leaves behind the lane array's
clock gates (``u_lanes.control_clk``, ``u_lanes.g_entry[0].gather_clk``,
``u_lanes.g_entry[6].kept_clk`` and others) 121 to 136 ps later. The
latest registers, at about 600 ps, all sit in the lane array, between 80
and 200 um in x and 80 and 120 um in y.

On one register behind ``u_lanes.g_entry[0].gather_clk`` the stage from
the H-tree's root buffer at the core's centre to its east tap at x =
195.6 um took 43.2 ps by the tree stage's estimate, 99.1 ps by the global
route's and 102.2 ps extracted; the root's net carries 26.7 fF by the
estimate, 47.5 fF by the global route and 49.4 fF extracted (44.8 fF and
4.30 kOhm in the SPEF over about 130 um of span). The same stage to the
west tap took 43.6 ps by the estimate and 80.1 ps by the global route. On
``u_lanes.control_clk`` the net from its second-level buffer to the first
pad below it took 42.5 ps by the estimate and 103.4 ps by the global
route.

A uniform clock wire resistance and capacitance does not mend the
estimate. With the tree stage's estimate recomputed under other values of
``set_wire_rc -clock``, the leaf-by-leaf difference to the extraction was:

=============================== ============= ==================
Clock wire, per um              Mean, ps      Deviation, ps
=============================== ============= ==================
M5: 19.3 Ohm, 0.172 fF (flow)   +59.9         22.5
platform clock: 51.4 Ohm,       +14.5         21.7
0.145 fF
33 Ohm, 0.22 fF                 -3.5          20.6
33 Ohm, 0.30 fF                 -63.8         19.6
=============================== ============= ==================

The spread comes from the routes that particular clock nets take through
the lane array, which the global route already shows and a wire model does
not. The tree is therefore best balanced once more on the global route's
parasitics.

Trial: balance at global route
==============================

Branch ``clock-grt`` adds a section to flow/scripts/global_route.tcl, after
the first global route and before repair: it finds the branch roots (clock
gates, branch buffers and SRAM buffers) and their leaves, and pads early
leaves and then early branches with the tree stage's own procedures
(flow/scripts/clock_balance.tcl) on the global route's parasitics, then
legalizes and ends an incremental global route. Run as a scratch session
on a copy of run 019's global route database (after that stage's repair):

* insert_buffer stopped with a segmentation fault in the detailed placer
  (``dpl::Opendp::pointOffMacro``) in a session where detailed_placement
  had not yet run; one detailed_placement on the legal placement first
  mends it, and the branch's section has it.
* 1,124 pads: 343 on leaves in three rounds, 781 on branches in three
  rounds, at a measured step of 20.6 to 22.5 ps.
* register arrivals at SS 573.7 to 619.8 ps before the last three pads,
  about 46 ps of skew by the global route's estimate against 100.5 ps.
* setup at SS before any repair: worst -52.2 to -52.5 ps, total -3.97 to
  -11.89 ns; hold at FF +4.4 to -40.5 ps.

The trial meets the plan's 50 ps by the global route's estimate, whose
error against the extraction was 10.5 ps leaf by leaf, but it delays the
early branches by up to 100 ps, and the paths from early registers into
the lane array lose the skew that helped them: setup TNS triples and hold
needs a new repair. It is not in the flow of main.

The branch then ran as a flow of its own (``make flow-grt`` in a clean
checkout of commit 1ed461c with a build folder of its own, beside run
020's sign-off), on run 020's flow, whose tree equals run 014's. At its
first global route the register arrivals at SS spread from 498.0 to 568.7
ps (70.7 ps) by the global route's estimate; 946 pads (441 on leaves, 505
on branches) took them to 542.9 to 580.6 ps before the last pad, about 38
ps. The incremental global route that follows the pads then stopped the
stage:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 92 GRT-0116

The first global route of that run had ended with no overflow. The pads
stand beside the roots of the lane array's clock gates, where the
placement is densest, so the next form of the trial places them, or their
chains, outside the hot square, or lets the incremental route end with
congestion and leaves it to the repair's incremental route and its bound
of 20 overflowing gcells. Setup and hold after the stage's repair were not
reached.
