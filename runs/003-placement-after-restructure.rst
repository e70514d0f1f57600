==========================================
Run 003: placement after the restructure
==========================================

The restructured RTL of commit 8f3338a (LANES = 3, 118,298 synthesized
cells) went through the same stages as run 002, this time with
repair_timing after repair_design (flow run ``qru``, 4 threads). The
floorplan shrank with the netlist: core 257.202 by 171.450 um at 52.9%,
die 260.658 by 174.690 um. Detailed placement left 25,509 um2 of cells at
58% utilization.

repair_design left -1174 ps on R write data. repair_timing brought the
worst slack to -288 ps (TNS -201.9 ns) after about 30 minutes:

.. code-block:: text

   -288.3    1  rst_q -> s_axis_tready
   -251.8   16  u_lane.a_shift -> u_lane.result
   -240.2   12  g_lane[*].pick_turn -> u_lane.own
   -238.0   38  u_lanes.broadcast -> u_lane.p_ii_low
   -237.8   37  u_sequencer.swap_state -> u_banks.q_wdata
   -230.8  126  u_sequencer.delay_addr -> u_banks.q_wdata
   -227.8   67  u_sequencer.cfg_t -> u_banks.r_wdata
   -222.5    7  u_scalar.w_index -> u_scalar.coefficient_imag
   -201.4  116  u_sequencer.cfg_m -> u_ingress.ic_wdata

Every family is now within a few gate delays. The single reset register
that also gates s_axis_tready on the west edge, the lane rounding stage, the
operand multiplexers, the broadcast register into the first partial
products and the write-data selects of the memory port registers remain.
These are the next RTL changes: a reset register for each port gate,
registered write-data selects, and one more pipeline stage in the lane for
the broadcast operand and for the rounding.

Hold and the clock tree were not judged in this run.
