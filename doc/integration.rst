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

The outline is rectangular with a width to height ratio of 3:2. Its size is
fixed at RTL freeze from 53% utilization of the synthesized standard cells
and the seven memories. The pins are placed by edge as listed below.

========== ====================================================================
Edge       Pins
========== ====================================================================
west       s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid,
           s_axis_tready, above the south Q banks
east       m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid,
           m_axis_tready, above the south Q banks
south      clk, rst_n, scan_en, scan_in, scan_out, within 20 um of the centre
========== ====================================================================

West and east pins lie on M4 and south pins on M5.

3 Layers
========

Signals of the block route on M1 to M7. M8 and M9 belong to the chip. Every
third M7 track over the block, counted from the first M7 track of the block
(x = 0.016 um from the die's west edge, pitch 0.064 um, so reserved tracks
lie at x = 0.016 + 0.192 k um), is left free for the chip's precoder buses.
The block places an obstruction one wire wide on each reserved track and
none of its wires, vias, straps or pins on them.

4 Power
=======

The block's supplies VDD and VSS are pins on its M7 straps. Each strap is one
minimum-width M7 wire over the full core height, on the free track 0.064 um
east of a reserved track. The reserved tracks lie at x = 0.016 + 0.192 k um
and are obstructed after the grid is built (section 3).
A VSS strap and a VDD strap one reserved-track group (0.192 um) east of it
repeat every 28 groups (5.376 um), so the straps keep their phase to the
reserved tracks across the block.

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
173.619 um. For a different chip grid, the M8 pitch, width and offsets are
changed in the feed point generator and the points are rewritten from the
final database by ``make power-sources``.

The IR drop limit is the specification's, 3% of the supply on each rail. The
memories' power in the analysis is the specification's estimate: 3.0 mW per
256x128 macro, 1.8 mW per 256x64 macro and 2.5 mW per 64x256 macro, 18.1 mW
for the seven. IR drop figures are therefore estimates. With these feed
points the static drop of run 012 was 2.23% on VDD and 2.10% on VSS, both
worst at u_rbank0.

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

The table gives the clock arrival at the registers of the routed block of
run 012, from the clock port, with extracted parasitics and the derates of
the constraints, as checks/clock_tree.tcl reports it.

====== =========== =========== =========== ==============
Corner Minimum, ps Mean, ps    Maximum, ps SRAM pins, ps
====== =========== =========== =========== ==============
SS     378.3       457.6       568.6       477.2 to 584.9
TT     269.3       334.4       440.7       354.1 to 454.8
FF     210.9       268.4       371.0       286.8 to 383.9
====== =========== =========== =========== ==============

Run 012 was built before the clock gate branches were balanced after the
tree, which moves the earliest register clocks later. The block's clock
latency is not final.
