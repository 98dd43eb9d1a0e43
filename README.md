# lunella-rsp

lunella-rsp is a duplicated lockstep range-Doppler FFT and CFAR detection slice
for an automotive imaging radar, hardened on ASAP7 as a flat macro at
1.0625 GHz with eight SRAM macros. It takes two channels per beat from the
radar DMA, computes 256-point range transforms per chirp and 128-point Doppler
transforms per range bin, integrates the magnitudes over its 24 channels and
runs cell-averaging CFAR with a local-maximum test along Doppler. A checker
engine runs two cycles behind the primary and stores its data inverted.
Comparators check spectra and detections, a mismatch replays the work from
the retained input, and a second mismatch raises `fault`.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the design review record is
[doc/design_review.rst](doc/design_review.rst), and the test plan and its
results are in [doc/verification.rst](doc/verification.rst).

![layout of release 1.1](runs/layout.png)

The picture is the routed database of release 1.1, drawn by
scripts/layout_picture.tcl and scripts/layout_picture.py (`make picture`) with
each standard cell coloured by its top-level instance: the macro row along
the north edge, the checker engine (blue) between its two banks on the west
and the primary engine (red) on the east, the comparators, memory logic and
register port in the channel between them, and the sample input, spectrum
output and detection output along the south edge, where their pins are.

## Targets and results

Release 1.1 is run r13: the RTL of ee0eb04 through the flow of 67cee6e to
release 1.0's routed database (run r12, rebuilt identically), then one ECO
round of commit 1faf245 that buffers `fault` at its pin. The whole sign-off
run on the ECO's database and GDS passes every check with the release bars
(`SIGNOFF PASS`, 31 passed, `make signoff` into build/signoff/release).
runs/r13_eco_fault.rst has the ECO and its figures against release 1.0,
runs/r12_closure.rst the closure of the base flow, and runs/runs.csv lists
every run. The one project target that is not met is the estimate of placed
cells, listed in signoff/pending.

| target | limit | result | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with --release (31 passed; antenna, levels and faults not applicable) | r13 release run, 1faf245 |
| ECO held to release 1.0 (`[frozen]`) | ports, netlist, clock tree, placement, pins, outline unchanged but the buffer | pass; 1 cell added, 0 removed, resized or moved | r13 release run, 1faf245 |
| clk_core setup at SS, func, extracted | WNS >= 0 | +15.6 ps, TNS 0 (TT +149.8 ps, FF +207.9 ps) | r13 release run, 1faf245 |
| setup in shift, extracted | WNS >= 0 | +324.8 ps at SS (TT +532, FF +648) | r13 release run, 1faf245 |
| hold in func and shift, extracted | >= 0 | +16.6 ps at SS, +10.5 ps at TT, +2.8 ps at FF in both modes | r13 release run, 1faf245 |
| clock slew at registers, TT | <= 60 ps | 30.5 ps | r13 release run, 1faf245 |
| port registers against the mean arrival, func | within 5% of the period (47 ps) | 39.1 ps at SS, 28.7 ps at TT, 23.3 ps at FF (sign-off clocks check passes) | scripts/clock_report.tcl on r13 |
| static IR drop per rail | <= 2.5% | VDD 1.93% (13.5 mV) at 61.6 mW | r13 release run, 1faf245 |
| DRC (kit deck) | no class beyond a stock block's | 0 judged markers | r13 release run, 1faf245 |
| LVS (pins and nets traced in the GDS) | pass | pass | r13 release run, 1faf245 |
| detailed route violations | 0 | 0 (base route 8 iterations, ECO 3) | r12/r13, 1faf245 |
| global route overflow, M2 to M7 | 0 | 0 (18.1% of the resources in use) | r12, 67cee6e |
| netlist against the RTL (rtl), equivalence, gate-level bench | pass | pass, pass, 24 of 24 | r13 release run, 1faf245 |
| power at TT, workload | | 61.6 mW (35.4 mW of it the macros) | r13 release run, 1faf245 |
| range cycles per chirp (workload) | <= 13,500 | 13,072 | r13 release run (bench), ee0eb04 |
| die | 1.5:1, at most 35,600 um2 | 231.228 x 153.900 um (35,586 um2), 1.502:1 | r13 release run, 1faf245 |
| core area, utilization | 54% at the floorplan | 34,759 um2, 53.8% at the floorplan, 56.8% after routing | r13 release run, scripts/check_cells.py |
| synthesized, placed and final cells | about 50,000 placed (estimate) | 68,375, 66,214, 74,551 (open, signoff/pending) | r13, scripts/check_cells.py |
| SLVT share | <= 32% of cells | 12.8% of the final cells | scripts/check_cells.py on r13 |
| scan chains | 8, within 10% | 8 x 1,565 to 1,566, one lockup latch; shift simulated through every chain on the final netlist | r13, scripts/scan_shift.py |
| clock insertion and skew, clk_core | | 364 ps mean at SS (270 TT, 218 FF), 118 ps skew | r13 release run, 1faf245 |
| testbench runs, coverage | all pass, 90% lines and branches | 12 of 12 runs (bench check 16 of 16), 100% lines, 99.4% branches | r13 release run, ee0eb04 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20; both survivors proved equivalent (formal/survivors) | r13 release run, ee0eb04 |
| four-state run, control outputs after reset | none unknown | none unknown on the RTL and on the final netlist | scripts/fourstate.py on r13 |
| hand-off views | rebuilt views equal the committed ones | LEF, Liberty (SS, TT, FF) and SDC equal (rebuilt, 10 of 10) | r13 release run, 1faf245 |
| Liberty port arcs against flat timing (own check) | setup and hold within 1 ps, clock-to-output within 5 ps | pass: setup and hold within 0.01 ps, every clock-to-output within 2.6 ps; `fault` 0.34 to 0.37 ps later flat (6.1 to 8.2 ps in release 1.0) | scripts/check_views.py on r13's views |

Sign-off times every figure above with 5% OCV, 30 ps setup and 8 ps hold
uncertainty on clk_core and 100 ps on clk_cfg. The SRAM timing views are
typical only, so paths through the macros are estimates, and the macros'
power is the Liberty figure raised to the stated 4 mW for each 256 x 128.

## Releases

| release | commit | database | sign-off | record |
|---|---|---|---|---|
| 1.0 | c6c9089 (RTL ee0eb04, flow 67cee6e) | base flow, run r12 | SIGNOFF PASS with --release, from a clean clone in 4 h 16 min 45 s | runs/release_1.0.rst |
| 1.1 | 1faf245 (built and signed off; records in the commit after it) | ECO on 1.0's routed database, run r13: one buffer at `fault` | SIGNOFF PASS with --release (31 passed), `make signoff` in this checkout | runs/r13_eco_fault.rst |

Release 1.1 changes no RTL and no stage ahead of the ECO, so `make final`
still rebuilds release 1.0's databases, and `make eco` then adds a
BUFx4_ASAP7_75t_R beside the `fault` pin (flow/eco_list.tcl) and routes only
the changed nets against the kept wiring. Sign-off judges the ECO's database
and GDS, and its `[frozen]` table holds ports, netlist, clock tree, placement,
pins and outline to release 1.0's database with the buffer and its net as the
only exceptions. The release was built in this checkout rather than from a
clean clone: `make final` took 3 h 18 min 48 s at 12 threads, `make eco`
48 min 26 s, `make views` 21 min 44 s, and `make signoff` on the same build
folder 43 min 55 s (peak 9.9 GB), 5 h 12 min 53 s in all.

## RTL freeze

The RTL is frozen at ee0eb04. The runs of r10 and r12 call for no RTL change:
every miss was on the implementation side. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

## Open items

- Placed cells are about a third above the estimate (runs/lanes.rst gives the
  reasons for keeping two lanes).
- Hold at FF has 2.8 ps. It is met, with little room for the top level's own
  variation.
- The two-port sums macros take the worst IR drop (13.5 mV), 1 mV above the
  plan's target and 4 mV inside the limit.
- The ECO session's stand-alone router check (`drt::check_drc`) still finds
  25 to 146 markers of at most 32 nm in each 60 x 60 um window of release 1.0's
  unedited database, which its route stage counted clean and sign-off's DRC
  check passes (runs/r13_eco_fault.rst). The round with no edit was not run on
  this design. The ECO round's first iteration visits the whole die, so even
  one buffer costs about 26 minutes of detailed route at 12 threads.
- The ECO rewrote the TAPER marks of 256 clock nets whose non-default rule was
  off during its route, so sign-off counts 259 rerouted nets where 3 changed
  shape.
- runs/signoff.csv holds the figures of r12. The release 1.1 run was not
  repeated with `--record`.

## Building

The project needs the installed tools of its machine: OpenROAD-flow-scripts
with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, Python 3 with numpy,
rumur for the Murphi models, and the `signoff` command, which is the project's
sign-off and the only source of a sign-off verdict.

| command | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs the Murphi models of the slot, commit and replay rules |
| `make place` | runs the flow to detailed placement in build/flow |
| `make cts`, `make grt` | continue the flow through the clock tree (with the shift hold repair) and global routing |
| `make route`, `make final` | continue the flow to the routed database and the GDS |
| `make views` | writes the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make check-views` | compares the views' port arcs and pins with the routed database (scripts/check_views.py) |
| `make eco` | runs the ECO of flow/eco_list.tcl on the base flow's routed database (build/flow/results/asap7/lunella_rsp/eco) |
| `make picture` | draws runs/layout.png from the ECO's database |
| `make signoff` | rebuilds every stage and the ECO, writes the views, and runs `signoff run signoff/lunella_rsp.toml --release`, `make check-views` and the project's own checks |

The test command, which CI runs, is `make ci`: the reference model's tests
and vector check, `signoff run signoff/lunella_rsp.toml --only
lock,design,bench,mutants`, the flow through placement, `signoff run --early`
on the placed database, and scripts/check_floorplan.py, which holds the placed
database and the flow settings to the floorplan and scan targets.

Generated files are committed with their generators: tests/cases/ by
model/make_cases.py, runs/layout.png by `make picture` (scripts/layout_picture.tcl
and scripts/layout_picture.py), and views/
by `make views` (flow/views.mk).
