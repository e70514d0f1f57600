# qru: joining-line QR update engine

qru rebuilds the per-tone QR factors of a 16-line G.fast vectoring group when
a line joins. For every tone it projects the joining line's crosstalk column
through the stored Q, applies one complex Householder reflection, writes the
new column of R and moves the new line to its target position by adjacent
column swaps restored with Givens rotations. It is a flat ASAP7 hard macro at
1.125 GHz (889 ps) with seven SRAM macros, one clock and a synchronous reset,
fed and drained by two 128-bit AXI4-Stream ports. There is one instance per
vectoring group.

![placed qru](doc/images/qru_placed.png)

Placed design of run 004: Q source banks west, result banks east, R banks
at the north centre and the column buffer south-west of the lanes. The
picture is drawn by flow/scripts/image.tcl and scaled down.

## Targets and results

The table gives each target against its latest measurement on the RTL of
commit a6f1331, which this landing carries, with the run that made it
(records in `runs/`); the flow figures of run 008 come from the flow of
commit caf9ab7. The block is not signed off: no SIGNOFF PASS has been
given, and no routed database of this RTL has been kept yet.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench, nine runs, bit-exact against the model | BENCH PASS | pass at LANES 3 and 4 | runs/006 | closed |
| Backpressure run bit-identical to unstalled | identical | identical, two seeds | `test=backpressure` | closed |
| Tone interval under sustained streaming | at most 100% of budget | 90.0% (LANES 3), 95.8% (LANES 4) | `test=workload` | closed, see below |
| Turnaround, last projection product to first broadcast | at most 24 cycles | 19 (LANES 3), 20 (LANES 4) | `make check-turnaround` | closed |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 19 of 20; the survivor is caught by a bench case added since, applied by hand, and the mutant run has not been repeated | runs/006 | closed |
| Coverage | 90% of lines and branches | 99.9% lines, 99.5% branches | runs/006 | closed |
| Constraints, early sign-off | lock, sdc, constrained, exceptions, taps | pass | early run on run 004 | closed |
| Floorplan and scan plan | 3:2, 53%, pin sides, 8 balanced chains | clean, chains 2,012 to 2,013 flops | flow check on run 004 | closed |
| Cell count | about 49,000 placed | 118,337 synthesized (LANES 3) | runs/001, 004 | open |
| Setup at SS, func, 889 ps | WNS >= 0 | -160.0 ps placed; -196.2 ps after the tree, -578.4 ps at global route after repair (runs/008, caf9ab7) | runs/004, 008 | open |
| Hold at SS and FF | >= 0 | +14.5 / +1.4 ps after the tree; -49.2 / -61.7 ps at global route after repair (runs/008, caf9ab7) | runs/008 | open |
| SLVT share | at most 28% of cells | 0.5% placed | flow check on run 004 | open until routed |
| Static IR drop | at most 3% a rail | not run | | open |
| Routing, DRC, LVS, antennas | clean | global route without overflow; detailed route 7,651 markers after iteration 1, database lost at fill (runs/008) | runs/008 | open |

The outline follows from synthesis: 14,935.6 um2 of standard cells and
8,578.5 um2 of SRAMs at 53% utilization and a 3:2 aspect give a core of
258.012 by 171.990 um and a die of 261.468 by 175.230 um (synthesis of
run 008, equal to run 004's). It is fixed when the RTL is frozen, which it
is not yet, since setup at SS is still missed.

## Closed and open

Closed: the specification and model, the whole RTL at full size with
LANES = 3, the bench and its nine runs, mutants and coverage, the
constraints of both modes, the floorplan, macro and pin placement, power
grid, reserved M7 tracks and scan chains, placement with repair, the clock
tree with hold met after it, global route without overflow, and the own
checks for the four-state reset, the 24-cycle turnaround, the scan flush,
Vt mix, clock tree, reserved tracks and utilization. The logic checks of
the sign-off command (equivalence, RTL comparison, structure, crossings,
gate-level simulation) pass on the placed netlist (runs/008).

Open, each listed in `signoff/pending`:

* Setup at SS misses by 160 ps after placement and by 578 ps with
  global-route parasitics. SRAM read data cross the die unbuffered to the
  egress read mux, the SRAM clock pins arrive about 100 ps after their
  registers, and the lane paths of run 004 remain (runs/004, runs/008).
* Hold misses by 49 ps at SS and 62 ps at FF after repair at global route.
* No routed database, GDS or whole sign-off run yet. Detailed routing,
  stopped after its iteration 1 with 7,651 markers, was lost when fill
  stopped on the SLVT rows (runs/008); the route stage now places SLVT
  fillers and saves the routed database before fill.
* The cell count is about 2.4 times the specification's estimate, and the
  locked planned size of 98,000 cells is twice that estimate.
* A tone that follows two consecutive tones passed through (no matching
  column) can exceed its budget, 389 of 360 cycles at three lanes, because
  egress then becomes the bottleneck. No bench case covers it yet.
* The M7 straps are single wires where the grid script asks for pairs;
  the IR feed points follow the database.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, memory and clock-gate models for simulation |
| model/ | bit-exact Python model and the generator of tests/cases |
| tests/ | model tests, unit benches, generated cases |
| constraints/ | SDC for modes func and shift |
| flow/ | ORFS synthesis settings and the team's own Tcl stages |
| checks/ | own scripts for targets that the sign-off command does not measure |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, and the installed `signoff` command, which is
the project's sign-off. Only SIGNOFF PASS is signed off.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants, flow through global placement, the floorplan and scan check and the early sign-off run |
| `make bench` / `make bench-lanes4` | the bench at three and four lanes |
| `make cases` | regenerates tests/cases from the model |
| `make signoff` | the whole flow from a clean checkout to GDS, then sign-off and the own checks |
| `make views` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC for integration |
