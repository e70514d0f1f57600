==========================================
Run 004: placement after the second round
==========================================

Commit a6f1331 (LANES = 3, 118,337 synthesized cells) went through the flow
with content stamps from synthesis to detailed placement, with
repair_timing (flow run ``qru2``). Core 258.012 by 171.990 um at 53.0%,
die 261.468 by 175.230 um; 25,620 um2 of cells at 58% after placement.

repair_design left -727 ps. repair_timing took 18 minutes and ended at a
worst slack of -160.0 ps and a TNS of -71.2 ns at SS before the clock tree.
The worst families after detailed placement:

.. code-block:: text

   -166.6    3  u_lane.a_pick -> u_lane.result_sat
   -139.7   23  u_lanes.broadcast -> u_lane.p_ir_high
   -122.6   12  u_scalar.vector_kind -> u_scalar.vector_high_imag
   -122.2    6  u_scalar.coefficient_real -> u_scalar.coefficient_middle_real
   -121.2   60  u_lane.p_negate -> u_lane.g_acc[*].bank_re
   -117.6   12  u_lane.own -> u_lane.p_ii_high
   -117.4   35  u_lane.a_shift -> u_lane.result

Against run 003 the reset gate on s_axis_tready, the memory write-data
selects and the ingress pop cone are gone from the list. What is left lies
inside the lane (rounding and saturation in one cycle, the partial products
behind the broadcast and own operand registers, the accumulator negate
select) and in the scalar unit's coefficient products. The next round
splits the rounding over two cycles, recodes the broadcast operand before
its register and registers the scalar picks.

The target for this stage, WNS no worse than -45 ps, is not met. Hold, the
clock tree and routing were not run on this RTL.
