=====================================
Run 001: first synthesis and LANES
=====================================

Both lane counts were synthesized with ORFS (Yosys and ABC, WC corner, LVT,
flat) on the RTL of commit d355d02, to set ``LANES`` from the cell count.
The flow runs were ``qru`` (LANES = 4) and ``qru_l3`` (LANES = 3), and the
figures are read from ``synth_stat.txt`` of each.

The results are compared in the following table.

======== ========= ========= ============== ==============
LANES    Cells     Flops     Cell area      Macro area
======== ========= ========= ============== ==============
4        157,181   14,270    18,676 um2     8,579 um2
3        154,283   13,911    17,870 um2     8,579 um2
======== ========= ========= ============== ==============

Three lanes save a quarter of the lane multipliers, but each lane then
holds six accumulators instead of four, so the count falls by only 2%.
``LANES`` is set to 3, the value nearer the specification's estimate of
about 49,000 placed cells. Both values pass every bench run, with the
workload at 88.3% of its budget at three lanes and 92.9% at four.

The count is about three times the estimate at either value. The main
causes, read from the cell list, are:

* 13,911 flops. The exact 40-bit complex accumulators (18 of them), the
  register files of p, x and w, the corner turn, column, gather, carried
  row and column registers and the scalar unit's pipeline registers.
* About 40 multipliers: 12 complex lane multipliers and the scalar unit's
  two inverse square roots, reciprocal and coefficient products.
* Mapping: ABC's area script (``ABC_AREA = 1``), with no adder map, gives about
  22,000 XOR2, 24,000 AO21 and 21,000 NOR2 cells and 10,770 buffers, which
  the floorplan stage removes again.

Neither padding nor cutting is applied. The difference is recorded as an
open item and in the README.
