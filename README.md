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

Frozen RTL after iteration 1 of the detailed route, with the ECO's
threshold-voltage swaps, filled (flow run qru, runs/019): Q source banks
west, result banks east, R banks at the north centre and the column
buffer south-west of the lanes. The picture is drawn by
flow/scripts/image.tcl at 0.8 um a pixel (`FLOW_IMAGE_RESOLUTION=0.8`).

## Targets and results

The table gives each target against its latest measurement, with the run
that made it (records in `runs/`). Run 019 built every stage from an empty
build folder (commits a877c69 to 062ee0b, equal by content stamps to
commit 1336d6e), and `make signoff SIGNOFF_ARGS=--record` then ran from a
clean checkout of commit 1336d6e on that build. Its verdict:
SIGNOFF OPEN qru (not signed off): 24 passed; open: routing, drc, lvs,
slack, electrical; not applicable: frozen, antenna, levels, faults, record.
The ECO of that build saved its database after an extraction, which drops
the router's patches, so the routing check found 51,416 rule hits, 25,795
of them M2 min-area; commit 9021881 saves it before the extraction. On the
corrected ECO only the deck and LVS ran again (474 hits in 11 rules, 361
shorts, no open); the whole sign-off has not.
The figures of this README come from run 019 unless the table names
another run. The block is not signed off.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench, ten runs, bit-exact against the model | BENCH PASS | pass at LANES 3 and 4, test=pass_through included | run 019 sign-off on 1336d6e, `make bench-lanes4` on 28c08d4 | closed |
| Backpressure run bit-identical to unstalled | identical | identical, two seeds | `test=backpressure` | closed |
| Tone interval under sustained streaming | at most 100% of budget | 89.2% (LANES 3) and 94.6% (LANES 4) on the workload; 90.5% and 99.0% after tones passed through | `test=workload`, `test=pass_through` on 28c08d4 | closed |
| Turnaround, last projection product to first broadcast | at most 24 cycles | 20 (LANES 3) | `make check-turnaround` on 28c08d4 | closed |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 100% of control mutants; mutants pass again in run 019 | `make function` on 28c08d4, run 019 | closed |
| Coverage | 90% of lines and branches | 99.95% lines, 99.49% branches | `make function` on 28c08d4 | closed |
| Equivalence, gate-level simulation, crossings | pass | pass on the routed netlist, 20 of 20 gate-level runs | run 019 | closed |
| Cell count | about 49,000 placed | 116,908 synthesized, 135,464 placed without taps and fillers (LANES 3) | run 019 | open |
| Setup at SS, func, 889 ps | WNS >= 0 | -36.7 ps, 17 endpoints, TNS -0.23 ns; TT and FF pass | run 019 | open |
| Hold at SS, TT and FF | >= 0 | SS and TT pass; -8.5 ps at FF, 52 endpoints | run 019 | open |
| Stall and broadcast nets single-cycle, no exception | met | no exception on either; the worst setup path starts at a broadcast operand register and misses by 36.7 ps | run 019 | open |
| Register clock skew | at most 50 ps at SS (plan) | 116.7 ps at SS with extracted parasitics (own check); 40.6 ps estimated after the tree | run 019 | open |
| Port register skew | at most 44.45 ps | 39.1 ps at SS, 30.1 TT, 25.0 FF | run 019 | closed |
| Clock slew | at most 60 ps | 40.8 ps at TT | run 019 | closed |
| SLVT share | at most 28% of cells | 14.43% (19,542 of 135,464) after the ECO | run 019 | closed |
| Outline and utilization | die 261.900 by 175.500 um, at most 70% | fixed die; 52.5% synthesized, 62% routed | runs/014, run 019 | closed |
| Static IR drop | at most 3% a rail | 2.24% VDD, 2.12% VSS, an estimate, since the SRAMs draw the specification's estimated power | run 019 | closed |
| Power on the workload at TT | reported | 86.5 mW, an estimate resting on the SRAMs' estimated power | run 019 | reported |
| Routing layers and reserved tracks | M1 to M7, every third M7 track free | no net above M7 (sign-off); 1,364 reserved M7 tracks clear in the database and the LEF (own check) | run 019 | closed |
| Routing, DRC, LVS | clean | route stopped after iteration 1 with 8,040 router markers; with the corrected ECO 474 deck hits in 11 rules that stock blocks pass and 361 LVS shorts, no open; the routing check (51,416 hits) ran only on the ECO database that had lost its patches | run 019 | open |
| Antennas | clean | no antenna rule in the kit | run 019 | not applicable |

The outline is fixed at die 261.900 by 175.500 um and core 258.444 by
172.260 um, which the floorplan stage takes as constants. The frozen RTL's
synthesis (run 014, repeated in run 019) has 14,794.7 um2 of standard
cells, which with the 8,578.5 um2 of memories fill 52.5% of the core.

## Closed and open

Closed: the specification and model, the whole RTL at full size with
LANES = 3, frozen at commit 344f807, the bench and its ten runs, mutants
and coverage, the constraints of both modes, the fixed outline, macro and
pin placement, power grid, reserved M7 tracks and scan chains, the stall
as one register with its buffer tree, and global route without overflow.
In run 019's sign-off the logic checks, equivalence and gate-level
simulation of the routed netlist, parasitics, port register skew, clock slew, setup at TT and FF, hold at SS and TT, IR drop, power, the
grid and the committed hand-off views passed.

Open, each listed in `signoff/pending`:

* Detailed routing does not converge in a session. The router's first
  pass leaves about 44,000 markers and takes about an hour, iteration 1
  another 90 minutes, and later iterations remove markers slowly
  (runs/015, runs/018), so the route stage stops after iteration 1: run
  019 keeps 8,040 markers, which give its deck hits and 361 LVS shorts.
  The markers gather in the lane array, whose global-route guides fill
  about 75% of the raw tracks of M2 to M7 in its 40 um square at (120,
  80) um (146,073 um of guides; runs/013, run 019). Padding the cells at
  legalization left the first pass as it was (44,076 markers against
  43,454), so it is off again; the fix needs fewer wires through the array, for example each lane's entries
  and operand picks kept inside the lane. The reroute stage
  (flow/scripts/reroute.tcl), which routes the markers' nets again, took
  the router to 1,577 markers after four more iterations (run 018), but it
  takes about five hours, so the default flow leaves it out
  (`FLOW_REROUTE=1` puts it in).
* Setup at SS misses by 36.7 ps on 17 endpoints after the ECO (from
  -73.5 ps by 409 threshold-voltage swaps); hold misses by 8.5 ps at FF on
  52 endpoints; 121 pins exceed the 320 ps slew limit at SS.
* Register clock skew at SS is 116.7 ps with routed parasitics against the
  plan's 50 ps (own check; 40.6 ps estimated after the tree).
* The ECO stage (flow/scripts/eco.tcl and eco_apply.tcl) swaps cells to
  their twin of the other threshold voltage only, which keeps every wire,
  and checks that no wire is lost; hold and slew repair, which need new
  cells and a new route, are left to the stages before the route.
* Run 019 is the first `make signoff` on the frozen RTL whose build began
  empty, but its stages ran from the commits before 1336d6e (equal by
  content stamps) and its sign-off from a clean checkout of 1336d6e.
* The cell count is about 2.8 times the specification's estimate of about
  49,000 placed cells (exact 40-bit accumulators, about 17,000 flops and
  about 40 multipliers).
* The first swap of a tone takes 66 cycles at LANES 4 against the
  specification's 32 (`swap_cycles`); every tone still meets its budget.

## Hand-off views

`make views` builds GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and
the SDC of both modes into build/views. The three Liberty files in views/
were built by commit 1b1c0ad from run 020's final database and the LEF,
unchanged since, by commit fe8d03c; they describe a block that is not
signed off. The qru integration notes list each view.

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
