=====================================
Run 002: first placement
=====================================

The first full-size netlist (commit d355d02, LANES = 4, 157,181 cells) was
taken through the floorplan, macro and pin placement, the power grid, scan
stitching, global placement, repair_design and detailed placement (flow run
``qru``). Timing is at SS in mode func before the clock tree, with
placement-estimated parasitics.

The floorplan came out as planned: core 277.830 by 185.220 um at 53.0%
utilization, die 281.286 by 188.460 um, the Q banks staggered west and east
of the lanes, the R banks back to back at the north centre and the column
buffer south-west. Taps and repair_design raised utilization to 57.5%.

Timing failed by far. The worst path families after repair_design were:

.. code-block:: text

   -1449.5  128  u_sequencer.pc[*] -> u_lanes.g_lane[*].u_lane.own[*]
   -1427.9   64  u_lanes.g_lane[*].u_lane.a_shift[*] -> u_lanes.carried[*]
   -1308.6  428  u_lanes.a_slot[*] -> u_lanes.carried[*]
   -1087.8   64  u_sequencer.cfg_t[*] -> u_banks.u_rbank0.u_macro/wd_in[*]
    -884.6  624  u_lanes.p_slot[*] -> u_lane.g_acc[*].bank_im[*]
    -851.3   12  u_sequencer.stall -> u_scalar.u_norm_root.delta[*]
    -740.1    1  rst_q -> s_axis_tready

The worst path runs from the sequencer's program counter through its
decode and about 30 slew buffers to the operand registers of every lane.
The lane writeback rounds a 40-bit accumulator with a selectable shift and
distributes it to five destination registers in the same cycle. The stall
register drives about 14,000 hold multiplexers. A later repair_timing run
reached -595 ps after 33 minutes and was not saved.

Fix that followed: the lane control word and operand selects are
registered next to the lanes, the rounded lane result is registered before
it is distributed, memory write data comes from registers, wide register
groups that hold under the stall are clock-gated so that the stall drives
gate enables, and rst_n's input budget is cut from 300 to 150 ps.

Not checked in this run: hold, the clock tree, routing.
