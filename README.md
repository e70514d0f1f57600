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

The RTL of commit 6a5349a after iteration 1 of the detailed route, with
the ECO's threshold-voltage swaps, filled (run 030, runs/030): Q source banks
west, result banks east, R banks at the north centre and the column
buffer south-west of the lanes. The picture is drawn by
flow/scripts/image.tcl at 0.8 um a pixel (`FLOW_IMAGE_RESOLUTION=0.8`).

## Targets and results

The table gives each target against its latest measurement, with the run
that made it (records in `runs/`). Run 020 built every stage from the
floorplan on commit 99d0b94 (synthesis up to date by its content stamp),
and `make signoff SIGNOFF_ARGS=--record` then ran from a clean checkout of
commit 1b1c0ad, whose flow inputs equal those of 99d0b94, on that build.
Its verdict:
SIGNOFF OPEN qru (not signed off): 24 passed; open: routing, drc, lvs,
slack, electrical; not applicable: frozen, antenna, levels, faults, record.
Then `signoff run signoff/qru.toml --release` on the same results gave
SIGNOFF FAIL qru (not signed off): 25 passed; failed: routing, drc, lvs,
slack, electrical; not applicable: frozen, antenna, levels, faults.
Commit 1b1c0ad is release 1.0 (tag `v1.0`; see the qru release 1.0 notes).
The figures of this README come from run 020 unless the table names
another run. Run 025 (runs/024) built every stage from an empty build
folder with the flow inputs of commit a4ea866, and `make signoff
SIGNOFF_ARGS=--record` ran on its build from a clean checkout of commit
5af8beb, which adds only its views; the rows that name it come from that
sign-off. The block is not signed off.

Commit 6a5349a changed the RTL at two faults: a column packet that
arrives while 32 columns await now displaces the oldest, and read data that
leaves a memory in a stalled cycle is held in a register (runs/030). The
layout figures of the table and its views come from runs 020 and 025, on
the RTL before that change. Run 030 builds the changed RTL from an empty
build folder (runs/030); the bench, coverage and mutant rows already come
from the changed RTL.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Bench, twelve runs, bit-exact against the model | BENCH PASS | pass at LANES 3 and 4, test=colbuf_stale and test=pass_through included | sign-off's function group on 58218a6, `make bench-lanes4` on d3f5c86 | closed |
| Backpressure run bit-identical to unstalled | identical | identical, three runs, two of them with memory models that read as the platform's | `test=backpressure` on d3f5c86 | closed |
| Tone interval under sustained streaming | at most 100% of budget | 89.2% (LANES 3) and 94.6% (LANES 4) on the workload; 90.5% and 99.0% after tones passed through | `test=workload`, `test=pass_through` on 28c08d4 and run 020 (LANES 3) | closed |
| Turnaround, last projection product to first broadcast | at most 24 cycles | 20 (LANES 3) | `make check-turnaround`, run 020 | closed |
| Mutants caught | 85% of 30, 70% of 20 | 100% and 100% of control mutants | sign-off's function group on 58218a6 | closed |
| Coverage | 90% of lines and branches | 99.95% lines, 99.5% branches | sign-off's function group on 58218a6 | closed |
| Equivalence, gate-level simulation, crossings | pass | pass on the routed netlist, 20 of 20 gate-level runs | run 020 | closed |
| Cell count | about 49,000 placed | 119,853 synthesized and 136,383 at global route without taps, 8,322 of them hold buffers (LANES 3) | run 030 | open |
| Setup at SS, func, 889 ps | WNS >= 0 | -1.7 ps, 1 of 36,705 endpoints; TT +117.4 ps and FF +183.9 ps | run 030, sign-off's slack check on 4202418 | open |
| Hold at SS, TT and FF | >= 0 | +31.9, +20.4 and +11.6 ps | run 030, sign-off's slack check on 4202418 | closed |
| Stall and broadcast nets single-cycle, no exception | met | no exception on either; the one setup miss is inside lane 0 | run 030, sign-off's slack check on 4202418 | closed |
| Register clock skew | at most 50 ps at SS (plan) | 60.0 ps at SS with the flow's extraction of the final database (own check; run 020: 97.2 ps); 42.0 ps estimated at global route | run 025 (runs/024) | open |
| Port register skew | at most 44.45 ps | 37.2 ps at SS, 24.6 TT, 16.0 FF | run 020 | closed |
| Clock slew | at most 60 ps | 34.0 ps at TT | run 020 | closed |
| Slew and capacitance | within the Liberty limits | slew over 320 ps at 225 pins at SS, 139 at TT and 116 at FF, worst 0.908 ns at place18561/A; capacitance passes (run 025: pass) | run 030, sign-off's electrical check on 4202418 | open |
| SLVT share | at most 28% of cells | 14.45% (20,651 of 142,920) after the ECO | run 020 | closed |
| Outline and utilization | die 261.900 by 175.500 um, at most 70% | fixed die; 52.5% synthesized, 63.5% routed | runs/014, run 020 | closed |
| Static IR drop | at most 3% a rail | 2.24% VDD, 2.12% VSS, an estimate, since the SRAMs draw the specification's estimated power | run 020 | closed |
| Power on the workload at TT | reported | 86.8 mW, an estimate resting on the SRAMs' estimated power | run 020 | reported |
| Routing layers and reserved tracks | M1 to M7, every third M7 track free | no net above M7 (sign-off); reserved M7 tracks clear in the database and the LEF (own check) | run 020 | closed |
| Routing, DRC, LVS | clean | route stopped after iteration 1 with 8,318 router markers; routing check 7,146 rule hits and 839 shorts, no open; 463 deck hits in 11 rules that stock blocks pass; 389 LVS shorts, no open | run 020 | open |
| Antennas | clean | no antenna rule in the kit | run 020 | not applicable |

The outline is fixed at die 261.900 by 175.500 um and core 258.444 by
172.260 um, which the floorplan stage takes as constants. The RTL's
synthesis (run 030) has 15,183.8 um2 of standard cells, which with the
8,578.5 um2 of memories fill 53.4% of the core (run 025 on the RTL before
the change: 14,794.7 um2, 52.5%).

## Closed and open

Closed: the specification and model, the whole RTL at full size with
LANES = 3, frozen at commit 344f807 and changed at commit 6a5349a for
two faults (runs/030), the bench and its twelve runs, mutants
and coverage, the constraints of both modes, the fixed outline, macro and
pin placement, power grid, reserved M7 tracks and scan chains, the stall
as one register with its buffer tree, and global route without overflow.
In run 020's sign-off the logic checks, equivalence and gate-level
simulation of the routed netlist, parasitics, port register skew, clock
slew, setup at TT and FF, hold at every corner, capacitance, IR drop,
power, the grid and the committed hand-off views passed.

Since run 020's sign-off, the route stage assigns layers by resistance
(commit a8ee260, runs/023) and the tree stage orders the scan chains by
clock leaf (commit 85acdfb). Run 025 built every stage from an empty
build folder on commit 28a3091 (runs/024): at global route after repair
setup at SS reads -12.1 ps and -0.23 ns with the global route's
parasitics (run 020: -70.7 ps and -6.05 ns), hold +36.9 ps at SS and
+14.3 ps at FF, register clock skew 42.0 ps at SS by the same estimate,
7,399 hold buffers (run 020: 18,735) and no overflow. Its detailed route's
first pass left 56,308 markers (run 020: 44,261) and iteration 1 11,052
(run 020: 8,318), more on M4 to M6, where the layer assignment moved wire;
its route stage took 4.0 hours on 6 threads at a peak of 44.9 GB. The figures
before the route are the flow's estimates; the rows of the table above
that name run 025 come from its sign-off: SIGNOFF FAIL qru (not signed off):
24 passed; failed: electrical (only for the pending row, since removed);
open: routing, drc, lvs, slack.

Run 030 (runs/030) builds the changed RTL from an empty build folder with
the flow inputs of commit 6a5349a. Through global route it reads setup
-12.9 ps and -0.30 ns at SS with the global route's parasitics, hold +29.8
ps at SS and +10.4 ps at FF, no overflow, 136,383 cells and 63%
utilization. Its detailed route left 52,728 markers after the first pass
and 13,057 after iteration 1 (run 025: 56,308 and 11,052). With the
flow's extraction of the routed database, setup at SS read -33.0 ps
before the ECO and -1.7 ps on one endpoint after its 19 threshold-voltage
swaps, hold +31.9 ps at SS and +11.6 ps at FF. The changed RTL's layout
has not been signed off, so the layout rows of the table and the views
describe the RTL before the change, except the setup, hold and slew rows.
Those come from `signoff run signoff/qru.toml --only slack,electrical,clocks`
on run 030's final database from commit 4202418: slack OPEN (setup at SS
-1.7 ps on one endpoint, every other item passes), electrical FAIL (slew
over the limit at 225 pins at SS, cause not yet traced). The views and the
whole sign-off of run 030 are still to run (`make signoff` on its build).

Open, each listed in `signoff/pending`:

* Detailed routing does not converge in a session. The router's first
  pass leaves about 44,000 markers and takes about an hour, iteration 1
  another 80 to 90 minutes, and later iterations remove markers slowly
  (runs/015, runs/018), so the route stage stops after iteration 1: run
  020 keeps 8,318 markers, which give its 7,146 routing rule hits, 463
  deck hits and 389 LVS shorts. The markers gather in the lane array,
  whose global-route guides fill about 75% of the raw tracks of M2 to M7
  in its 40 um square at (120, 80) um (runs/013, runs/019). Padding the
  cells at legalization left the first pass as it was (run 019), so it is
  off; the fix needs fewer wires through the array, for example each
  lane's entries and operand picks kept inside the lane. The reroute
  stage (flow/scripts/reroute.tcl), which routes the markers' nets again,
  took the router to 1,577 markers after four more iterations (run 018),
  but it takes about five hours, so the default flow leaves it out
  (`FLOW_REROUTE=1` puts it in). Run 025's router left 56,308 markers
  after its first pass and 11,052 after iteration 1 (runs/024). Runs 026
  to 028 (runs/026) derated M3 to M6 for the global router and the placer:
  the first route spread, but the repair's incremental route filled M4 and
  M6 of the lane array's hot window to 85% of their raw tracks again, and
  the first pass left 55,748 markers; with M2 at 0.65 the global route did
  not clear its overflow. Routing every net of run 025's repaired
  database again, with rip-up and reroute, brought those layers back to
  76% and 60% (probe p4), and the router's first pass on it left 51,047
  markers (-9%); the route stage now routes every net again after its
  repair (run 029: setup at SS -21.0 ps by the global route's estimate,
  against -12.1 ps). Each of these moves markers between layers more than
  it removes them: the lane array's wire is the cause. Other
  adder maps (Brent-Kung, Booth) change the synthesized cell count by 3%
  at most.
* Setup at SS misses by 1.7 ps on one endpoint after the ECO in run
  030's slack check (run 025: 19.8 ps on 5), inside lane 0.
* Slew is over the 320 ps limit at 225 pins at SS on run 030's routed
  database (worst 0.908 ns at place18561/A); the cause is not yet traced.
* Register clock skew at SS is 60.0 ps with routed parasitics in run 025
  against the plan's 50 ps (own check on the flow's extraction; run 020:
  97.2 ps; 42.0 ps estimated at global route). Port register skew is
  26.2 ps against its 44.45 ps limit (runs/024).
* The ECO stage (flow/scripts/eco.tcl and eco_apply.tcl) swaps cells to
  their twin of the other threshold voltage only, which keeps every wire,
  and checks that no wire is lost; hold and slew repair, which need new
  cells and a new route, are left to the stages before the route.
* Run 020's stages ran from commit 99d0b94 and its sign-off from a clean
  checkout of commit 1b1c0ad (equal flow inputs by content stamps); its
  build began at the floorplan, with synthesis kept from run 019's empty
  build by its content stamp.
* The cell count is about 2.8 times the specification's estimate of about
  49,000 placed cells (exact 40-bit accumulators, about 17,000 flops and
  about 40 multipliers).
* A tone's first swap lengthens it by up to 125 cycles at LANES 4 (128
  at three) and each later swap takes up to 42 cycles (50), against the
  32 (48) a swap of the plan's schedule (`swap_cycles`). Every tone meets
  its budget, with a least margin of 3 cycles: (16, 1, 0) at 285 of 288
  at LANES 4 (runs/030).

## Hand-off views

`make views` builds GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and
the SDC of both modes into build/views. The three Liberty files in views/
were built from run 025's final database (route after iteration 1, ECO,
fill), whose flow inputs are those of commit a4ea866, and the LEF,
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
