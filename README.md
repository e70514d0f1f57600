# qru: joining-line QR update engine

qru rebuilds the per-tone QR factors of a 16-line G.fast vectoring group when
a line joins. For every tone it projects the joining line's crosstalk column
through the stored Q, applies one complex Householder reflection, writes the
new column of R and moves the new line to its target position by adjacent
column swaps restored with Givens rotations. It is a flat ASAP7 hard macro at
1.125 GHz (889 ps) with seven SRAM macros, one clock and a synchronous reset,
fed and drained by two 128-bit AXI4-Stream ports. There is one instance per
vectoring group.

![routed qru](doc/images/qru_routed.png)

Routed design of run 012: Q source banks west, result banks east, R banks
at the north centre and the column buffer south-west of the lanes. The
picture is drawn by flow/scripts/image.tcl at 0.8 um a pixel
(`FLOW_IMAGE_RESOLUTION=0.8`).

## Targets and results

The table gives each target against its latest measurement, with the run
that made it (records in `runs/`). Run 012 is `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 07ecb0c with an
empty build folder: the whole flow from synthesis to GDS, then the
sign-off command whole, both modes at SS, TT and FF, and the own checks.
Run 012's route and sign-off had not ended when this table was written:
placement, tree and global-route figures are run 012's, and the routed
and sign-off figures are still those of run 009 (commit e58f7e5, SIGNOFF
FAIL).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench, nine runs, bit-exact against the model | BENCH PASS | pass at LANES 3 and 4; 12 of 12 sign-off bench runs | runs/006, 009 | closed |
| Backpressure run bit-identical to unstalled | identical | identical, two seeds | `test=backpressure` | closed |
| Tone interval under sustained streaming | at most 100% of budget | 90.0% (LANES 3), 95.8% (LANES 4) on the workload; 111.1% and 127.5% after tones passed through | `test=workload`, `test=pass_through` | open |
| Turnaround, last projection product to first broadcast | at most 24 cycles | 19 (LANES 3), 20 (LANES 4) | `make check-turnaround` | closed |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 100% of control mutants | runs/009 | closed |
| Coverage | 90% of lines and branches | 99.9% lines, 99.5% branches | runs/009 | closed |
| Equivalence, gate-level simulation, crossings | pass | pass on the routed netlist | runs/009 | closed |
| Cell count | about 49,000 placed | 116,335 synthesized (run 012), 138,041 placed (run 009), LANES 3 | runs/001, 009, 012 | open |
| Setup at SS, func, 889 ps | WNS >= 0 | -424.1 ps routed (TNS -672.6 ns, run 009); -1.7 ps placed (TNS -3.9 ps), -189.6 ps at global route (run 012) | runs/009, 012 | open |
| Hold at SS, TT and FF | >= 0 | -37.3 / -45.8 / -51.3 ps on scan-in paths | runs/009 | open |
| Port register skew | at most 44.45 ps | 116.9 ps at SS | runs/009 | open |
| Clock slew | at most 60 ps | 404 ps at TT on 317 clock pins | runs/009 | open |
| SLVT share | at most 28% of cells | 6.01% routed | runs/009 | closed |
| Utilization | at most 70% | 62.9% routed | runs/009 | closed |
| Static IR drop | at most 3% a rail | 2.18% VDD, 2.07% VSS, an estimate, since the SRAMs draw the specification's estimated power | runs/009 | closed |
| Power on the workload at TT | reported | 82.7 mW, an estimate, of which 40.6 mW are the SRAMs at the specification's estimates | runs/009 | reported |
| Routing, DRC, LVS | clean | 7,651 router markers, 352 deck hits, 348 shorts | runs/009 | open |
| Antennas | clean | no antenna rule in the kit; router found 0 | runs/009 | not applicable |

The outline follows from synthesis: 14,953.7 um2 of standard cells and
8,578.5 um2 of SRAMs at 53% utilization and a 3:2 aspect give a core of
258.444 by 172.260 um and a die of 261.900 by 175.500 um (synthesis of
run 012, the same outline as run 010's). It is fixed when the RTL is
frozen, which it is not yet, since setup at SS is still missed.

Commits after 07ecb0c change the flow but not the RTL: the supplies of the
placement buffers are connected at global placement (the database is
otherwise the same: placement repeats -1.7 ps / -3.9 ps), the clock gate
branches are balanced after the tree (on run 012's tree database: setup
after repair -28.9 ps / -0.84 ns against -39.2 ps / -2.28 ns, 3,000 hold
buffers against 4,935), and the global-route stage reads the incremental
pass's congestion report under the name it sets. These have not been
routed.

## Closed and open

Closed: the specification and model, the whole RTL at full size with
LANES = 3, the bench and its nine runs, mutants and coverage, the
constraints of both modes, the floorplan, macro and pin placement, power
grid, reserved M7 tracks and scan chains, placement within 1.7 ps of the
period at SS (run 012), the clock tree, global route without overflow
(run 012), and the first whole sign-off run (run 009).

Open, each listed in `signoff/pending`:

* Setup at SS after routing: -189.6 ps at global route in run 012. The
  worst path runs from the configuration register cfg_m through the
  sequencer's next-state decode of the lane operation to a lane's u pick
  register, about twenty cells, with 116 ps of clock skew against it.
* Detailed routing: the first pass leaves about 45,000 markers, so the
  route stage stops after iteration 1, and routing, DRC and LVS fail.
* Hold on scan-in paths, port register skew and clock slew (run 009).
* The cell count is about 2.4 times the specification's estimate, and the
  locked planned size of 98,000 cells is twice that estimate.
* A tone that follows tones passed through exceeds its budget (400 of 360
  cycles at three lanes, 300 of 240 at four): `make check-pass-through`
  fails.
* The stall is built as 13 copies of one register, where the
  specification names a single register.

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
