===============================================
Run 030: column displacement and held read data
===============================================

Two faults of the frozen RTL changed data at the ports, and both are
mended at their cause (commit 6a5349a). Run 030 builds every stage of the
mended RTL from an empty build folder.

Stale columns
=============

A column packet was dropped whenever 32 columns awaited factors, and the
awaiting queue's head moved only when a factor packet took a column. Once
all 32 awaiting columns belonged to tones whose factor packets never came,
nothing removed them, and every later column was dropped until a reset.
Now a column packet whose header beat is well formed and in range, and
arrives while 32 columns await, displaces the oldest awaiting column
(``evict`` from ingress to the column buffer control). The displaced
column is dropped, its place freed by the discard walk, and the next tone
raises COL_DROPPED. The header waits two cycles for the freed place. The
model follows the same rule, and the interface specification, sections
4.1 to 4.3, states it.

Held read data
==============

The wrappers gate each macro's chip enable with the stall, and the read
data registers loaded only in unstalled cycles, so a word that reached
``rd_out`` in a stalled cycle waited on the macro's output for the whole
stall. The platform's model of the memories makes ``rd_out`` unknown after
every cycle with ``ce_in`` low. Now a register per read path (``arrived``)
marks the cycle in which a word leaves its macro, a hold register takes the
word when that cycle is stalled, and the read data register takes the held
copy when the stall ends (bank controller). This adds 768 hold flops and
their multiplexers. The assertions that ``rd_out`` stays unchanged through
a stall are replaced by one that a pending read not arriving in a cycle
arrived in a stalled one.

Bench
=====

The bench gained ``test=colbuf_stale`` (32 stale columns, first with
factor packets that never come, then with factor packets cut at beat 49)
and memory models that, under ``+kit_memories``, read as the platform's
(``rd_out`` random after a cycle with ``ce_in`` low, the old word on a
write). The backpressure runs with seeds 1 and 2 use them, in place of the
plain seed 2 run, since the bench has twelve runs at most. The ``colbuf``
case sends column 732 right after factors 700, so that a column is still
held for a place (254 cycles at LANES 3) under the displacement rule.

Results of the bench with ``tb/run_bench.sh``, LANES 3 and 4 alike:

========================================== ==================== ==============
Run                                        RTL before (1a76e3a) Mended RTL
========================================== ==================== ==============
test=colbuf_stale                          fail, 5,168          pass
                                           mismatches
test=backpressure +seed=1 +kit_memories    fail at              pass
                                           cqs_captured_once
test=backpressure +seed=2 +kit_memories    fail at              pass
                                           eq_captured_once
test=colbuf (regenerated)                  fail                 pass
other runs                                 pass                 pass
========================================== ==================== ==============

Every run of the list also passes with ``+kit_memories`` added, at both lane
counts. The sign-off command's function group on commit 58218a6 passed:
bench 15 of 15 items, coverage 99.95% of lines and 99.5% of branches,
mutants 30 of 30 and 20 of 20. Its first run on the mended RTL left one
survivor, the R bank wrapper's ``!stall`` stuck at 1, which repeats a held
access at the macro while the pipeline is stalled and changes no output.
The memory models now fail a run when an access repeats in the next cycle
after two idle cycles have armed the check. With that mutant put in by
hand, seven runs fail at LANES 3 (first ``u_rbank1``, address 198); the
unmutated RTL passes every run, and with ``--random-init`` too.

Swap cycles
===========

``make swap-sweep`` runs the bench on all 815 configurations, twice each,
with a tone passed through before each updated tone and ``m_axis_tready``
high. The least margins against the budget are 3 cycles at LANES 4, at
(16, 1, 0) with 285 of 288 cycles, and 39 at LANES 3, at (16, 0, 0) with 321
of 360 cycles; with swaps, the least margin at LANES 3 is 41 cycles, at
(16, 1, 0) with 391 of 432. Tone
intervals of the configurations that show the swap passes:

============== ============= =============
(M, n, t)      LANES 4       LANES 3
============== ============= =============
(16, 15, 15)   224           224
(16, 15, 14)   245           284
(16, 15, 13)   277           328
(16, 15, 1)    546           719
(16, 15, 0)    588           769
(4, 3, 0)      261           322
(9, 8, 7)      224           248
============== ============= =============

A first swap with t large thus lengthens a tone by about 125 cycles at
LANES 4 (245 against the 120 cycles of the passes of (16, 15, 15) by the
schedule) and 128 at LANES 3, and the last of fifteen swaps takes 42 and
50. A probe in a scratch copy of the sequencer (not kept) timed its swap
states: 10 to 17 cycles of Givens coefficients before the first swap and
at most 10 (LANES 4) or 2 (LANES 3) before each later one, rows 4 (4 - m
div 4) and 4 (6 - m div 3), columns 16 and 24. The specification's table
of passes now gives these figures.

Flow
====

Run 030 ran ``make flow-cts`` with 4 threads, then the global route with 8
and the detailed route with 6, by their logs, from an empty build folder
on commit 6a5349a. Slack at SS in mode func with the flow's estimates,
against run 025 on the RTL before the mends:

============================== ===================== =====================
Stage                          Run 025               Run 030
============================== ===================== =====================
synthesized cells              116,908               119,853
standard cell area             14,794.7 um2          15,183.8 um2
scan flops                     16,980                17,760
global placement               -80.7 ps, -5.09 ns    -76.5 ps, -1.38 ns
after placement repair         +1.8 ps               +2.6 ps
hold buffers at the tree       4,815                 947
after the tree's repair        -58.0 ps, -6.68 ns    -3.5 ps, -0.02 ns
hold after the tree, SS / FF   +12.4 / +9.9 ps       +10.2 / +9.2 ps
design area after the tree     26,791 um2, 60%       27,326 um2, 61%
tree stage                     486 s                 846 s
first global route             -89.0 ps, -22.71 ns   -36.9 ps, -2.76 ns
                               1,237,606 um          1,337,660 um
slew and capacitance repair    982 buffers in 516    1,726 buffers in 928
                               nets                  nets
setup after repair             -11.7 ps, 63          -10.1 ps, 37
                               endpoints             endpoints
hold buffers at global route   --                    1,689
second global route            --                    1,332,830 um
end of the stage, setup        -12.1 ps, -0.23 ns    -12.9 ps, -0.30 ns
end of the stage, hold SS / FF +36.9 / +14.3 ps      +29.8 / +10.4 ps
cells, taps excluded           132,318               136,383
design area                    27,210 um2            27,886 um2, 63%
global route stage             --                    8,022 s
============================== ===================== =====================

Both global routes of run 030 needed more than 50 extra iterations: after
the first 50 the router took the non-default rule off clock nets of the
lane array (GRT-0273) and cleared the overflow within 10 to 50 more, so the
first route took 37 minutes and the second 30. The mended RTL's route has
8% more wire than run 025's first route. Run 025's figures at the end of
the stage came from the incremental route after repair, run 030's from
every net routed again (runs/026).

The detailed route ran on 6 threads, with 23 GB of swap added to the
machine as a guard, since run 025's route peaked within 2 GB of its
memory. The first pass took 82 minutes at a peak of 42.0 GB by the
router's count and left 52,728 markers (run 025: 56,308; probe p4 on run
025's netlist routed again: 51,047):

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Cut Spacing          0      0      0      1      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0    695      0    667      0    845      0    495      0
   EOL                  0      0   1712      0    472      0    683      0    362      0    116      0     15
   Metal Spacing      329      0    886      0   2744      0   1518      0   1211      0   2648      0    730
   Recheck             23      0   5139      0   3630      0   1339      0    535      0    288      0     71
   Short                0      4   2171     89    863     34   1447     68    549     97   1759     47    384
   eolKeepOut           0      0  10659      0   1642      0   3448      0   1611      0    630      0     72

Against run 025's first pass, M5 and M6 have fewer markers (M6 spacing
2,648 against 3,562, M6 shorts 1,759 against 3,036), as probe p4 showed
for the full reroute, and M2 and M3 more (M2 end-of-line keep-out 10,659
against 9,507, M3 spacing 2,744 against 1,958).

Iteration 1 took 129 minutes and left 13,057 markers (run 025: 11,052),
and the route stage took 13,254 s at a peak of 45.6 GB for the process:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    443      0    382      0    136      0     30      0
   EOL                  0    455      0    199      0    383      0     70      0     34      0      0
   Metal Spacing      169    216      0   1361      0    676      0    322      0    275      0      1
   Recheck              8    495      0    353      0     46      0      1      0      0      0      0
   Short                0    451     16    392      8    595     13    117      2     70      1      2
   eolKeepOut           0   2208      0    666      0   1959      0    366      0    132      0      3

Against run 025 after iteration 1, M2 has more markers (end-of-line
keep-out 2,208 against 1,635), M3 spacing 1,361 against 978, and M5 and
M6 fewer. With the flow's extraction of the routed database, setup at SS
read -33.0 ps and -0.16 ns before the ECO, and -1.7 ps on one endpoint
after its 19 threshold-voltage swaps (run 025: 52 swaps); hold +31.9 ps at
SS and +11.6 ps at FF. Fill and the final stage followed.

``signoff run signoff/qru.toml --only slack,electrical,clocks`` then ran on
run 030's final database from commit 4202418 (870 s for the first two):

============================== ===================== =====================
Sign-off                       Run 025               Run 030
============================== ===================== =====================
setup at SS, func              -19.8 ps, 5           -1.7 ps, 1 of 36,705
                               endpoints             endpoints
setup at TT / FF               +150.7 / +209.9 ps    +117.4 / +183.9 ps
hold at SS / TT / FF           +34.1 / +18.3 /       +31.9 / +20.4 /
                               +2.4 ps               +11.6 ps
slew over the limit, SS        none                  225 pins, worst
                                                     0.908 ns
============================== ===================== =====================

The slack check was OPEN (only setup/func/SS, under its pending row) and
the electrical check FAILED on slew at every corner in both modes, worst at
place18561/A; its cause was not traced. The clocks check passed 10 of 10
items (1,388 s). The verdict of the partial run:

.. code-block:: text

   SIGNOFF FAIL qru (not signed off): 1 passed; failed: electrical; open: slack; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The views and the other checks of the sign-off ran next (below).

Whole sign-off
==============

``make views`` wrote the views from run 030's final database (the
Liberty of all three corners changed, the LEF did not), commit 7c8be51
added them, and ``make signoff SIGNOFF_ARGS=--record`` ran on the build
from that clean checkout, with 6 jobs, in 3,700 s to its verdict:

.. code-block:: text

   SIGNOFF OPEN qru (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, levels, faults, record

Slack, electrical and clocks read as in the partial run above. The other
figures, against run 020's sign-off on the RTL before the mends:

============================== ===================== =====================
Sign-off                       Run 020               Run 030
============================== ===================== =====================
bench, coverage, mutants       pass                  15 of 15, 99.95% /
                                                     99.5%, 100% / 100%
gate-level runs                20 of 20              24 of 24
equivalence                    pass                  pass, 17,760
                                                     registers
synthesized cells              --                    119,846
placed cells                   --                    136,383, 62.6%
routing check                  7,146 rule hits, 839  10,980 rule hits in
                               shorts                34 rule and layer
                                                     items, 1,489 shorts,
                                                     no open
DRC, deck windows              463 hits, 11 rules    1,105 hits, 13 rules
                                                     in 98 of 486 windows
LVS                            389 shorts            594 shorts, no open
IR drop VDD / VSS              2.24% / 2.12%         2.24% / 2.11%
power at TT, workload          86.8 mW               86.8 mW
port register skew, SS         37.2 ps               19.6 ps
clock slew, TT                 34.0 ps               26.6 ps
============================== ===================== =====================

The DRC items and their hits, all inside the deck's windows:

.. code-block:: text

   M4.S.2 404, M4.AUX.3 188, M4.S.1 180, V4.S.1-2-3 115, M5.S.2 76,
   V5.S.1-2-3 63, M6.S.2 36, V6.S.1-2-3 21, V3.S.2 13, V3.S.1 4,
   M3.W.1 2, M5.AUX.3 2, M3.S.6 1

Most of them lie between 158 and 182 um across and 127 and 137 um up,
where the sampled windows meet the lane array's east edge. The V6 hits
are between the router's own VIA67 cuts (final.def), not in the grid's
via arrays. The routing check's largest items are end-of-line keep-out
on M2 (2,208) and M4 (1,969), M3 spacing (1,088), M4 shorts (596) and
M2 shorts (451).

The own checks of the same ``make signoff``:

============================== =====================================
Check                          Run 030
============================== =====================================
four_state                     pass at LANES 3 and 4
turnaround                     20 cycles over 532 tones, pass
pass_through, LANES 4          99.0% of the budget, pass
scan_trace                     8 chains of 2,220 flops, pass
scan_flush                     fail, see below
clock_tree                     register skew 69.8 ps at SS (42.6 TT,
                               35.2 FF), fail against 50 ps; port
                               registers 27.5 ps at SS
vt_mix                         13.08% SLVT, pass
m7_reserved                    2,728 of 2,728 block tracks closed,
                               pass
utilization                    62.3%, pass
============================== =====================================

The scan flush failed on the memory models' check that no access repeats
in the next cycle (the column buffer's fakeram7_64x256 at address 50, at
time 11405000 of the flush run). That check, added with the held reads, states
what the stall guarantees in functional mode; in scan shift the memories'
inputs follow the shifted bits. The models now skip it under
``+scan_shift``, which only the flush bench passes (commit 95e2bbe), and
every bench run still judges it: ``make check-scan`` then passed on run
030's routed netlist, and the twelve bench runs at LANES 3 passed.

Slew
====

The 225 slew misses sit on 111 nets. Read from the final DEF, net18562
(placement's BUFx3 driving place18561/A) runs 313 um of wire, 64 um on
M2, 101 on M3, 77 on M4 and 70 on M5, between pins 121 um apart, and
carries 54 fF; u_banks.eq_west[86] runs 252 um for 94 um. Most of the
111 nets run east to west between 83 and 135 um up, across the lane
array's crowded window, and the detailed router took them round it.
The repair at global route works from the global route's guides, which
do not show those detours. The slew is the wire's own RC, so a driver of the other
threshold voltage cannot mend it; a buffer part way along can, which
needs a route of the nets it splits.

Open and unchecked
==================

* ``signoff validate`` reads ``signoff/pending`` as TOML and stops at its
  first row (SIGNOFF ERROR, expected '=' after a key), so the pending
  file is read only by ``signoff run``. Its rows are now narrowed to the
  failing items of this sign-off's report, one row an item; the slew row
  keeps ``slew/*``, since all six slew items fail and no other item
  has that name.
* The DRC deck ran on 98 of the die's 486 windows, so its figures are a
  sample. A review draw of other windows on the same GDS (``signoff run
  signoff/qru.toml --only drc --seed 2``, 844 s) found 844 hits in 13
  rules: 11 of the 13 rules above, and two that the sign-off's draw did
  not meet, M6.S.1 (2 hits, at 131.76, 142.37 um) and V3.W.1 (1 hit, at
  126.26, 124.75 um). They have no pending row, since a row must have a
  failing item in the run that it serves, and would fail a sign-off whose
  draw met them.
* The register clock skew and the layout's routing, DRC and LVS items are
  open, as listed in ``signoff/pending``.
