===================================================
Run 032: SLVT registers and slew drivers in the ECO
===================================================

Run 030's sign-off missed setup at SS by 1.7 ps on one endpoint and slew at
225 pins (runs/030). The ECO stage had swapped gates to their twin of the
other threshold voltage for setup only, and its last miss ran through gates
that were all SLVT already, from lane 0's ``o_active_byte[0]`` to its
``p_rr_low[24]``, between two LVT scan flops that the resizer does not
touch. Run 032 widens the ECO stage (commit 9e72a7b,
flow/scripts/eco.tcl) and builds again from run 030's routed database;
every stage before the ECO is run 030's, by its content stamps.

ECO stage
=========

Every change is still a swap to a twin of the same layout, so no wire is
touched and the stage's check that no wire is lost stands. Three steps:

* The gate swaps (``repair_timing -sequence vt_swap``) aim at 2 ps of
  setup slack at SS instead of 0. With no margin they leave paths at
  0.0 ps by the flow's extraction; sign-off's extraction read the same
  -1.7 ps as the flow's on run 030's worst path, but equal figures on one
  path do not rule out some tenths of a picosecond elsewhere.
* Register swaps: each endpoint still under that margin has its capture
  register and then its launch register tried as the SLVT twin
  (SDFHx1_ASAP7_75t_SL). A swap stays only if the endpoint's slack rises,
  the worst setup slack at SS does not fall, and the worst hold slack of
  each corner stays at or above the smaller of its value before and the
  tree stage's 10 ps margin.
* Slew swaps: the driver of each net with a pin over its slew limit at SS
  is tried as its SLVT twin, hold buffers and clock nets excepted. A swap
  stays only if the net's worst slew falls, under the same setup and hold
  floors. A stronger driver cannot undo the RC of a long detour, so these
  swaps can only bring the nets nearest the limit under it.

``make views`` ran the ECO, fill, the final stage, the GDS and the views
on 4 threads a session. The ECO's own figures, with the flow's extraction
of the routed database:

============================== ===================== =====================
ECO stage                      Run 030               Run 032
============================== ===================== =====================
gate swaps                     19                    27
register swaps                 --                    1 (capture flop
                                                     ``p_rr_low[24]``,
                                                     -1.5 to +3.3 ps)
slew driver swaps              --                    96 of 111 nets
setup at SS after the stage    -1.7 ps               +2.2 ps
pins over the slew limit, SS   225                   180
hold at SS / FF                +31.9 / +11.6 ps      +31.9 / +11.6 ps
SLVT share                     13.08%                13.16%
stage time (two sessions)      about 6 min           386 s and 304 s
============================== ===================== =====================

All 96 driver swaps that were tried stayed; none was refused by setup or
hold. The largest gains were on logic drivers: 53 and 51 ps on the AO21x1
cells that drive two of lane 1's clock gate enables, 46 and 45 ps on an
INVx1 and an OAI22x1; the BUFx2 buffers of placement repair gained about
20 ps each. The worst nets, on BUFx3 and BUFx5 buffers at 0.8 to 0.9 ns,
stay over the limit, as expected. The other 15 nets had an SLVT driver
by then, one of them (place15018) from the gate swaps.
The views' Liberty changed only in the setup
and hold constraints of ``rst_n`` at each corner, since the buffer wire3521
on the reset input's net was among the swapped drivers (commit b50a6a3);
the LEF did not change.

Where the lane array's wire comes from
======================================

A scratch script (not part of the flow) summed run 030's routed wire from
its final DEF inside the hot window of runs 025 to 030, x 100 to 200 um
and y 80 to 120 um, and split it by whether the net has a cell in the
window. Of 198,985 um of wire on 19,589 nets, 193,711 um (97.3%) belongs
to the 19,286 nets with a cell there, and only 5,274 um (2.7%) to nets
that pass through, the longest of them buffered nets of 165 um and less.
A floorplan change that steers other wire round the window would therefore
free under 3% of its tracks: the window's wire is that of its own cells.
The cell location was taken as its origin, which can misplace a pin by up
to a cell's width at the window's edge.

A second scratch script read run 030's final netlist and DEF and named
each of the window's 17,367 cells (2,758 um2) after the registers that its
output reaches first through logic; a cell that reaches several is shared
among them, and a register is named after itself. Yosys names most flops
after the signal that they drive, so ``kept_entry`` is a flop of ``kept``
and ``column_entry`` one of ``column``; 4,633 of the block's 17,760 flops
have no RTL name and are counted as unnamed. The largest shares of the
window's cell area:

================================================= ========= ======= =========
Cells of the window                               Area, um2 Share   Cells
================================================= ========= ======= =========
logic into the Q banks' write data registers      225.5     8.2%    2,371
(``u_banks.q_wdata``)
``gather`` registers                              171.0     6.2%    469
``kept`` registers                                157.8     5.7%    433
lanes' ``u_value`` registers                      139.2     5.0%    382
logic into the lanes' ``own_real`` and            213.4     7.7%    1,915
``own_imag``
``column`` registers and logic into them          221.9     8.0%    1,269
``turn`` and ``turn_hold`` registers              124.3     4.5%    341
accumulator bank registers and logic into them    209.4     7.6%    859
hold buffers, all groups                          156.0     5.7%    1,529
================================================= ========= ======= =========

The window thus holds the lane array's operand files (``column``,
``gather``, ``kept``, ``turn``) with their registers, the lanes' datapaths,
and the selection of ``gather`` and ``kept`` words into the 512 write-data
flops of the four Q banks, the largest single group of logic cells in it.
That selection narrows 32 words to the four written in a cycle, so it
belongs next to the files rather than next to the banks; a smaller window
load needs less logic or fewer file bits in the lane array itself. No such
change was tried.

Sign-off
========

``make views-update`` took the three changed Liberty files into views/
(commit b50a6a3), and ``make signoff SIGNOFF_ARGS=--record`` ran on the
build from that clean checkout, with 6 jobs, in 5,041 s to its verdict:

.. code-block:: text

   SIGNOFF FAIL qru (not signed off): 24 passed; failed: slack; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, levels, faults, record

Every slack item passed; the slack check failed only on its pending row
``setup/func/SS``, under which nothing failed any more. Commit 7b8310a
removed that row, gave the slew row the new figures and took the run's
figures into runs/signoff.csv, and ``signoff run signoff/qru.toml -j 6
--record`` ran again on that commit (the own checks were not run again):

.. code-block:: text

   SIGNOFF OPEN qru (not signed off): 25 passed; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, levels, faults, record

The second run took 4,640 s to its routing check, the last; its slack
check passed 36 of 36 items, and every other check, and every figure but
the RTL simulation's run time, read as in the first. Against run 030's sign-off:

============================== ===================== =====================
Sign-off                       Run 030               Run 032
============================== ===================== =====================
setup at SS, func              -1.7 ps, 1 endpoint   +2.2 ps, from
                                                     ``u_scalar.scale_pick_tail``
                                                     to
                                                     ``u_scalar.scale_part[2][20]``
setup at TT / FF               +117.4 / +183.9 ps    +126.7 / +189.3 ps
hold at SS / TT / FF           +31.9 / +20.4 /       +31.9 / +20.4 /
                               +11.6 ps              +11.6 ps
slew over the limit, SS / TT   225 / 139 / 116       180 / 128 / 109 pins
/ FF                           pins
worst slew                     0.908 ns,             0.890 ns,
                               place18561/A          place18561/A
power at TT, workload          86.79 mW              86.79 mW
IR drop VDD / VSS              2.24% / 2.11%         2.24% / 2.11%
port register skew, SS         19.6 ps               19.6 ps
clock slew, TT                 26.6 ps               26.6 ps
routing, DRC, LVS              10,980 rule hits and  as run 030
                               1,489 shorts; 1,105
                               deck hits in 13
                               rules; 594 shorts
============================== ===================== =====================

Routing, DRC and LVS are run 030's figure for figure, since no wire
changed; the 123 swapped cells change only their implant in the GDS, and
the deck found no new rule. Equivalence, the 24 gate-level runs, the
bench, coverage and mutants passed as before. The own checks of the same
``make signoff``: four_state, turnaround (20 cycles), pass_through at
LANES 4 (99.0%), scan_trace and scan_flush (8 chains of 2,220 flops; the
flush passes with the SLVT register), vt_mix (13.16% SLVT),
m7_reserved and utilization (62.3%) pass; clock_tree fails as before, at
69.8 ps of register skew at SS against the plan's 50 ps, with the same
arrivals as run 030.

Open and unchecked
==================

* Slew stays over the limit at 180 pins at SS, on detours round the lane
  array's crowded window that no driver can mend; routing, DRC and LVS
  stay open with the unconverged route. The slew ECO by buffers
  (``FLOW_SLEW_ECO=1``, run 031) was not run on this ECO's database.
* The gate and register swaps aim at 2 ps; the worst path at sign-off,
  +2.2 ps, is one the gate swaps left at that margin, so setup at SS has no
  more than that to spare.
* Each swap's hold floor is judged on the worst hold slack of each
  corner, so a swap that lowers another path's hold slack without making
  it the worst would pass; sign-off's worst hold at every corner equals
  run 030's to the tenth of a picosecond.
* The window figures come from scratch scripts on run 030's final
  netlist and DEF, which are not part of the flow and are not committed; they
  name cells by the registers they reach, which flat synthesis leaves as
  the only names inside the lane array.
