============================================================
Run 008: second back-end pass, tree and hold repair reworked
============================================================

The RTL of run 004 (LANES = 3) went through the flow from an empty build
folder on a new machine, flow run ``qru``, 4 threads up to the tree and 8
for routing. Synthesis and placement repeated runs 004 and 007 exactly
(-727.3 ps after repair_design, -160.0 ps and -71.2 ns after
repair_timing). The stages up to detailed placement were then adopted
(``FLOW_ADOPT=1``) after new routing variables were added to the settings
file, which those stages do not read.

Clock tree
==========

Three tree builds on the placed database, each without the SRAM clock pins
and with placement parasitics, showed where the skew of run 007 came from.
The tree builder treats the 214 clock gates as macro sinks, balances the
mean of that tree against the register tree, and spreads the gates over
180 ps to allow for the depth below each of them. ``-balance_levels``
changed nothing. ``-no_insertion_delay`` put the gated registers 100 ps
after the free ones.

.. code-block:: text

   register clock arrival at SS, ps      min    mean     max
   free registers (3,411)              433.4   456.5   479.0
   gated registers (12,690)            390.0   459.2   522.4
   clock gates (214)                   259.3   375.5   440.1
   gated, -no_insertion_delay          378.2   434.2   509.0

The stock build was kept. Two changes went into the tree stage: an SRAM
clock pin is hung only on a leaf that clocks registers (run 007 hung
u_qbank3 on a leaf of the gate tree), and hold is repaired with the
platform's hold buffers (HB1xp67 to HB4xp67), which it otherwise bars.

========================= =============== ===============
After the tree            Run 007         Run 008
========================= =============== ===============
Setup WNS / TNS, SS       -195.8 / -183.4 -196.2 / -199.0
Hold, SS / FF             -62.0 / -47.6   +14.5 / +1.4
Hold buffers              19,547          10,130
Cell area (um2)           28,026          27,635
Stage time                16 min          11 min
========================= =============== ===============

Global route
============

Global route finished without overflow (38.5% of the derated resources,
M2 the fullest at 59.7%). With its parasitics setup read -628.3 ps and
hold -143 ps. Setup repair is no longer run at this stage, since it held
run 007 for hours. repair_design inserted 1,031 buffers and hold repair
2,372, and legalization then placed every cell (largest move 19.1 um,
the DPL-0036 failure of run 007 is gone). After the incremental route
setup read -578.4 ps (TNS -644.0 ns) and hold -49.2 ps at SS and -61.7 ps
at FF. The stage took 51 minutes, most of it in pin access and hold repair.

The worst path starts at u_qbank1 and crosses the die: the SRAM drives
``rdata[113]`` 240 um to an OR2 of the egress read mux without a buffer,
and that gate alone takes 1,014 ps. The SRAM clock pins, hung on leaves up
to 95 um away, arrive about 100 ps after the registers that they feed.

.. code-block:: text

   544.1  544.1   clock network delay (propagated)
   239.8  783.9 ^ u_banks.u_qbank1.u_macro/rd_out[113] (fakeram_256x128)
  1014.5 1798.4 ^ _158969_/Y (OR2x2_ASAP7_75t_L)
    46.6 1845.0 ^ _158973_/Y (AO22x1_ASAP7_75t_L)
         -578.4   slack (VIOLATED)

Detailed route
==============

The router's first iteration took 48 minutes on 8 threads (42 GB peak) and
left 39,990 markers, most of them end-of-line keep-out and spacing on M2.
The second iteration ran at a quarter of that pace, so the run was stopped
and the stage set to end after iteration 1. The second attempt ended that
iteration with 7,651 markers after 2 hours 22 minutes, with no antenna
violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39990.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 7651.      (iteration 1)
   [ERROR DPL-0050] No fillers found for SLVTN.

Filler placement then stopped, because the fill list held only LVT fillers
and the SLVT cells sit on their own implant. The stage saved nothing before
fill, so the routed database was lost. The stage now saves
``5_2_detail_route`` ahead of fill and places the SLVT fillers too (a fill
of the global-route database with both placed 522,746 fillers without an
error). The final database, the GDS and the whole sign-off run were not
reached in this run.

Logic checks on the placed netlist
==================================

While the tree and route ran, ``signoff run`` with the logic checks was
pointed at the placed database through a scratch configuration. Equivalence,
the RTL comparison and the structure check failed: buffer_ports had moved
``scan_out[0]`` to a new net and left the old net, which carries the tie-low
of three lane registers, under the port's name, so the written netlist
joined those registers to the scan chain's output. The final stage now
renames such a net, and with that change ``equiv``, ``rtl`` and
``structure`` passed on the same database. ``size``, ``crossings`` and
``gatesim`` (18 of 18) passed before the change.

Next fixes
==========

In order: buffer long nets at placement (``repair_design -max_wire_length``,
and resistance-aware global routing) so that the SRAM read data reach the
bank muxes in time; clock the SRAMs from their own buffer at the pin, fed
from the register tree, not from a distant leaf; and route the clock on the
layer whose resistance the tree was estimated with, so that the skew seen
at global route matches the tree's.
