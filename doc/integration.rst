==========================================
qru integration notes
==========================================

1 Block
=======

qru is a flat hard macro with one clock, ``clk``, and one synchronous reset,
``rst_n``. Its ports, packets and port budgets are given in the qru interface
specification. This note gives what the chip needs to place, power and time
the block. Figures that depend on the memories' typical-only timing and
power views are estimates.

2 Outline and pins
==================

The outline is rectangular with a width to height ratio of 3:2, 261.900 um by
175.500 um, with its origin at the south-west corner. Its size is fixed at RTL
freeze from 53% utilization of the synthesized standard cells and the seven
memories. The block is placed unmirrored (R0), because the reserved M7 tracks
of section 3 are given for that orientation, so the LEF declares no symmetry.

Each signal pin is a rectangle 0.024 um wide that reaches 0.084 um into the
die from its edge. The pins lie on a pitch of 0.240 um by edge as listed
below, with positions of the pin centres from the die origin.

====== ===== ===== =========================== ======================================
Edge   Layer Pins  Span                        Ports
====== ===== ===== =========================== ======================================
west   M4    133   y = 89.772 to 121.452 um    s_axis_tdata, s_axis_tuser,
                                               s_axis_tlast, s_axis_tvalid,
                                               s_axis_tready
east   M4    133   y = 89.772 to 121.452 um    m_axis_tdata, m_axis_tuser,
                                               m_axis_tlast, m_axis_tvalid,
                                               m_axis_tready
south  M5    19    x = 111.132 to 132.012 um   clk, rst_n, scan_en, scan_in,
                                               scan_out
====== ===== ===== =========================== ======================================

The west and east pins start above the south Q banks. The pin placer orders
them along each edge for the shortest wiring, not by bit index, and a new
floorplan can change the order, so the LEF is the reference for the position
of each pin. The south pins lie within 20 um of the centre of the edge in two
groups, in the order from west to east given below.

=========================== ======================================================
Span                        Pins, west to east
=========================== ======================================================
x = 111.132 to 113.052 um   clk, scan_in[0] to scan_in[7]
x = 129.852 to 132.012 um   rst_n, scan_out[6], scan_out[2], scan_out[5],
                            scan_out[0], scan_out[4], scan_out[1], scan_out[7],
                            scan_out[3], scan_en
=========================== ======================================================

The figures are those of the floorplan of run 013. Pins are placed in the
floorplan and do not move in later stages.

3 Layers
========

Signals of the block route on M1 to M7. M8 and M9 belong to the chip. Every
third M7 track over the block, counted from the first M7 track of the block,
is left free for the chip's precoder buses. The M7 tracks lie at
x = 0.016 + 0.064 i um from the die's west edge, so the reserved tracks lie at
x = 0.016 + 0.192 k um for k = 0 to 1363, the last at 261.712 um. The block
places an obstruction one wire wide on each reserved track and none of its
wires, vias, straps or pins on them.

The LEF abstract obstructs M1 to M6 over the whole die, apart from a keep-out
of 0.072 um around each signal pin. On M7 it obstructs each of the other
tracks with a strip one wire wide (0.032 um) over the die height, which
leaves 0.096 um open around each reserved track for a minimum-width wire at
minimum spacing. The strips are drawn one for each track because a merged
band wider than 0.033 um would claim the wide-metal spacing of 0.072 um from
the chip's wire. The strips on the supply straps' tracks stop 0.072 um short
of the strap ends. The LEF has no shape on M8 or M9.

The chip's M7 tracks must pass 0.016 um east of the block's west edge, on
the 0.064 um pitch, so that its wires lie on the reserved tracks. A trial in
OpenROAD, with two nets routed across a chip exactly as wide as the block and
the block at its west edge, showed that the detailed router routes on the
reserved tracks without violations. Its global router, however, counts no M7
capacity over the block from these strips (one obstruction 0.002 um wide
already takes several tracks from it) and stops with congestion unless it
is run with ``-allow_congestion``. The chip's global routing of the precoder
buses must allow for this.

4 Power
=======

The block's supplies are the pins VDD and VSS, which are its M7 straps and
are listed in the LEF as power and ground pins. Each strap is one
minimum-width M7 wire from y = 1.611 to 173.889 um, on the free track 0.064 um
east of a reserved track (section 3). A VSS strap and a VDD strap one
reserved-track group (0.192 um) east of it repeat every 28 groups
(5.376 um), so the straps keep their phase to the reserved tracks across the
block.

The chip is assumed to cross the M7 straps with horizontal M8 straps of each
rail, and static IR drop is computed with the supplies fed where an M8 strap
crosses an M7 strap of its own net. Each such crossing gets one feed point, at
its centre on the M7 wire. The M8 pitch is four times the block's M5 and M6
pitch and lies on the M8 track and row grids. The assumed M8 straps and the
block's M7 straps are listed below, with positions from the die origin and
k, n = 0, 1, 2 and so on.

============================== ======================== ========================
Item                           VDD                      VSS
============================== ======================== ========================
M8 strap width                 1.6 um                   1.6 um
M8 strap pitch                 21.6 um                  21.6 um
M8 strap centre                y = 21.6 k um            y = 10.8 + 21.6 k um
M8 straps across M7 straps     8                        8
M7 strap width                 0.032 um                 0.032 um
M7 strap pitch                 5.376 um                 5.376 um
M7 strap centre                x = 4.112 + 5.376 n um   x = 3.920 + 5.376 n um
M7 straps                      48                       48
Feed points                    384                      384
============================== ======================== ========================

The VDD strap at y = 0 lies below the M7 straps, which span y = 1.611 to
173.889 um. For a different chip grid, the M8 pitch, width and offsets are
changed in the feed point generator and the points are rewritten from the
final database by ``make power-sources``.

The IR drop limit is the specification's, 3% of the supply on each rail. The
memories' power in the analysis is the specification's estimate: 3.0 mW per
256x128 macro, 1.8 mW per 256x64 macro and 2.5 mW per 64x256 macro, 18.1 mW
for the seven. IR drop figures are therefore estimates. With these feed
points the static drop of run 032 was 2.24% on VDD and 2.11% on VSS, both
worst at u_rbank1. The block draws 86.8 mW on the bench's workload at TT in
run 032, an estimate that rests on the memories' power figures.

5 Clock
=======

The clock enters on the south edge. A buffer beside the port drives an
H-tree of four levels from the centre of the core, and its taps drive the
branches: every clock gate, one branch for the free registers behind the
west ports and one for those behind the east ports, one for the other free
registers in each square of about 45 um, and one buffer beside each memory
clock pin. Pad buffers ahead of each branch, and ahead of the leaves inside
it, bring the middle of every branch's register arrivals to the latest one
at the slow corner, so that the memory clock pins and the port registers
arrive with the registers. Port budgets count from the mean clock arrival at
the registers.

The table gives the clock arrival at the registers of the block after
iteration 1 of its detailed route and the ECO (run 032, runs/032, on run
030's route), from the clock port, with extracted parasitics and the
derates of the constraints, as checks/clock_tree.tcl reports it.

====== =========== =========== =========== ==============
Corner Minimum, ps Mean, ps    Maximum, ps SRAM pins, ps
====== =========== =========== =========== ==============
SS     441.3       482.8       511.0       473.8 to 489.5
TT     339.5       358.7       382.1       351.4 to 362.6
FF     272.8       287.6       308.0       279.8 to 288.9
====== =========== =========== =========== ==============

The port registers lie within 20.3 ps of the register mean at SS, 16.5 ps
at TT and 14.4 ps at FF (own check; the sign-off command reads 19.6, 15.8
and 13.7 ps against its reference register; the limit is 44.45 ps). The
register skew of 69.8 ps at SS misses the plan's 50 ps, and the route is
not finished, so the block's clock latency is not final.

Port timing
-----------

The port budgets of the qru interface specification, section 5, are judged
with the register paths. In run 032 setup passes at every corner, by
2.2 ps at SS, 126.7 ps at TT and 189.3 ps at FF. Every output budget passes, the
least output setup slack at SS being 207.6 ps on ``m_axis_tdata[123]``
from its egress register, and the least output hold slack at FF 39.2 ps
on ``scan_out[3]`` (sign-off's slack check). In the timing models of run
032, the clock-to-output delay of ``m_axis_tvalid`` at the smallest load
of the table is 607.2 ps at SS, 446.2 ps at TT and 352.5 ps at FF, the
clock tree's latency included. These figures rest on the memories'
typical-only timing views and an unfinished route, and are estimates.

6 Reset and scan at the ports
=============================

``rst_n`` is sampled at the rising edge of ``clk`` by three reset registers:
the block's own, one at the west edge and one at the east edge. If cycle L is
the first with ``rst_n`` low and cycle H the first with it high again,
``s_axis_tready`` and ``m_axis_tvalid`` are low in cycles L+1 to H, and
``s_axis_tready`` is high again in cycle H+1 (qru interface specification,
section 4.6). No path runs from ``rst_n`` to an output, so the chip may
drive ``rst_n`` from any register of the clock within its 150 ps input
budget. The memories keep their contents over reset.

Scan shift runs on ``clk`` with ``scan_en`` high, at the 10 ns period of mode
shift with every scan port at 40% of the period. The 17,760 flops lie in
eight chains of 2,220 flops each, from ``scan_in[i]`` to ``scan_out[i]``,
stitched in order of placement at global placement and ordered again by
clock leaf after the clock tree (runs/024), so that 12,806 of the 17,752
links join two flops of one leaf (run 030). The scan flop SDFHx1 has only
an inverting output, so each chain inverts at every flop; with 2,220 flops
a chain as a whole does not invert. The chip's patterns must allow for the
inversion between flops, as the block's own scan shift check
(``make check-scan``) does on the final netlist.
Every clock gate takes ``scan_en`` on its test enable, so every flop shifts.
``scan_en`` is held at 0 in mode func, where the scan ports carry no budget
of the interface; the block's own constraints give them 356 ps in and out.

7 Hand-off views
================

The views that chip integration receives are written from the final database
of the flow, with extracted parasitics, each by a script of its own. They are
listed in the following table.

=================================== ================================================ =====================================
File                                Contents                                         Written by
=================================== ================================================ =====================================
qru.gds                             layout, merged with the kit's cell layouts;      flow-gds, as the flow's final stage
                                    the memories are empty cells of their own names
qru.lef                             abstract: size, pins and obstructions            flow/scripts/abstract.tcl
qru_ss.lib, qru_tt.lib, qru_ff.lib  timing models at SS, TT and FF, libraries        flow/scripts/timing_model.tcl
                                    qru_ss, qru_tt and qru_ff, cell qru
qru.v                               netlist without fillers and taps                 flow/scripts/netlist.tcl
qru_physical.v                      netlist of every cell with its supplies          flow/scripts/netlist.tcl
qru_ss.spef, qru_tt.spef,           parasitics of the routed block                   flow/scripts/final.tcl
qru_ff.spef
qru_func.sdc, qru_shift.sdc         constraints of the functional and scan shift     flow/scripts/mode_constraints.tcl
                                    modes
=================================== ================================================ =====================================

``make views`` builds them into build/views, after the flow where its final
database is out of date. Each text view opens with a line that names the
script and the make target that wrote it. The kit has one extraction rule
set, so the three SPEF files hold the same extraction. The kit has no layout
of the memories, so their cells in the GDS are empty and the memory layouts
are merged at the chip.

The GDS is not clean. The detailed route stops after its first iteration
and leaves the router's markers, which sign-off's routing, DRC and LVS
checks count (``signoff/pending``, runs/030). Sign-off's DRC deck reads 98
of the die's 486 windows of 10 um, so its counts are a sample: the same
rules run over the whole die (``make flow-drc``) give 2,289 markers in 15
rules on the final GDS of run 033, M6.S.1 and V3.W.1 among them, against
1,105 in 13 rules in sign-off's draw. By its rule text the deck also drops
every M1 to M3 spacing marker that touches an edge of another length
class than its rule's, so a gap between a short edge and a long one goes
unreported; ``make check-short-edge-gaps`` measures gaps under 18 nm on M1
to M3 over the whole GDS and finds 1,418 (169 on M1, 161 on M2, 1,088 on
M3). Each of these markers and gaps lies inside a marker of the detailed
router's own check, so they are wires of the unfinished route, not of the
cells, the grid or the pins (runs/033). The check also prints gaps at
short edges under the line-end values of 25, 27 and 31 nm, which it does
not judge: on M3 there are 5,938 under 25 nm and 1,914 under 31 nm, most
outside the router's markers, so the router's rules allow them. The chip's
DRC of the merged layout should read the whole block.

Each timing model is written in an OpenROAD session with its corner alone,
because with several corners loaded every model takes the slow corner's
clock-to-output delay. A model gives every port with its direction and
capacitance, the supplies as power and ground pins, the clock latency of the
tree as minimum and maximum clock tree path arcs on ``clk``, setup and hold
arcs at the inputs and clock-to-output arcs at the outputs. It is written
from the functional constraints without their driving cells, on ``clk`` and
on the data inputs, because a driving cell's delay would count into the
model's arcs: the clock's into every arc, a data input's into that input's.
The chip's own drivers are timed at the top. ``scan_en`` is left free, so
that the model also holds its arcs and those of the scan chains for shift
mode. The arcs include the block's own derates (5% on cells and nets, 10% on
the memories), and the memories have a typical view only, so the models are
estimates. The area is that of the outline.

The constraints of each mode are read on the routed block with its clock tree
and written out again. Every port budget then names the register whose clock
arrival it counts from, and the file needs no helper script.

The LEF and the three timing models are kept in the folder views/, where
sign-off checks that they equal the ones just built. ``make views-update``
copies them there from build/views, and refuses a final database that was
not made from a detail-routed one. The timing models kept there were built
by commit b50a6a3 from the final database of run 032, whose route (run
030's) stopped after iteration 1, and the LEF built from it equals the one
of commit fe8d03c, so they are not those of a signed-off block. ``make check-m7`` checks the LEF against the reserved tracks
(section 3), and ``make check-m7-selftest`` shows that the check fails on a
LEF that blocks one.
