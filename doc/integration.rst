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

The block's supplies VDD and VSS are pins on its M7 straps. Each strap is a
pair of minimum-width M7 wires on the two free tracks between reserved ones,
and VDD and VSS pairs alternate at 5.376 um. The chip is assumed to cross
them with horizontal M8 straps of each rail, and static IR drop is to be
computed with the supplies fed where those M8 straps cross the block's M7
straps. The M8 pitch is not fixed yet, and the IR analysis has not been run
on this block.

5 Clock
=======

The clock enters on the south edge. The memory clock pins hang on the
register tree. Port budgets count from the mean clock arrival at the port
registers.
