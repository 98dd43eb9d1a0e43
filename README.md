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

![layout of run r12](runs/layout.png)

The picture is the routed database of run r12, written by
scripts/layout_image.tcl with the wires hidden: the macro row along the north
edge, each engine in the channel between its two banks, and the south band
with the packer, comparators, FIFOs, magnitude, CFAR and the two sums macros.

## Targets and results

Run r12 took the RTL of ee0eb04 through the flow of commit 67cee6e to a routed
GDS with no router violation, and the whole sign-off run on it passes every
check (`SIGNOFF PASS`, folder full_r12_record, recorded in runs/signoff.csv).
runs/r12_closure.rst has the run, its fixes against r10 and the figures
before and after, and runs/runs.csv lists every run. The one project target
that is not met is the estimate of placed cells, listed in signoff/pending.

| target | limit | result | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS; with --release on the clean-clone rebuild too | signoff full_r12_record on r12, 67cee6e; release run of dc74fe7 (runs/release_1.0.rst) |
| clk_core setup at SS, func, extracted | WNS >= 0 | +15.6 ps, TNS 0 (TT +166 ps, FF +226 ps) | signoff full_r12_record, r12 |
| setup in shift, extracted | WNS >= 0 | +325 ps at SS (TT +532, FF +648) | signoff full_r12_record, r12 |
| hold in func and shift, extracted | >= 0 | +16.7 ps at SS, +10.5 ps at TT, +2.8 ps at FF in both modes | signoff full_r12_record, r12 |
| clock slew at registers, TT | <= 60 ps | 30.5 ps | signoff full_r12_record, r12 |
| port registers against the mean arrival, func | within 5% of the period (47 ps) | 39.1 ps at SS, 28.7 ps at TT, 23.3 ps at FF (sign-off clocks check passes) | scripts/clock_report.tcl on r12 |
| static IR drop per rail | <= 2.5% | VDD 1.93% (13.5 mV), VSS 1.31% (9.2 mV) at 61.6 mW | signoff full_r12_record, r12 |
| DRC (kit deck) | no class beyond a stock block's | 0 judged markers | signoff full_r12_record, r12 |
| LVS (pins and nets traced in the GDS) | pass | pass | signoff full_r12_record, r12 |
| detailed route violations | 0 | 0 after 8 iterations (2 h 01 min, 12 threads) | r12, 67cee6e |
| global route overflow, M2 to M7 | 0 | 0 (18.1% of the resources in use) | r12, 67cee6e |
| netlist against the RTL (rtl), equivalence, gate-level bench | pass | pass, pass, 24 of 24 | signoff full_r12_record, r12 |
| power at TT, workload | | 61.6 mW (35.4 mW of it the macros) | signoff full_r12_record, r12 |
| range cycles per chirp (workload) | <= 13,500 | 13,072 | signoff full_r12_record (bench), ee0eb04 |
| die | 1.5:1, at most 35,600 um2 | 231.228 x 153.900 um (35,586 um2), 1.502:1 | r12, 67cee6e |
| core area, utilization | 54% at the floorplan | 34,759 um2, 53.8% at the floorplan, 56.8% after routing | r12, scripts/check_cells.py |
| synthesized, placed and final cells | about 50,000 placed (estimate) | 68,375, 66,214, 74,550 (open, signoff/pending) | r12, 67cee6e |
| SLVT share | <= 32% of cells | 12.8% of the final cells | scripts/check_cells.py on r12 |
| scan chains | 8, within 10% | 8 x 1,565 to 1,566, one lockup latch; shift simulated through every chain on the final netlist | r12, scripts/scan_shift.py |
| clock insertion and skew, clk_core | | 364 ps mean at SS (270 TT, 218 FF), 118 ps skew | signoff full_r12_record, r12 |
| testbench runs, coverage | all pass, 90% lines and branches | 12 of 12, 100% lines, 99.4% branches | signoff full_r12_record, ee0eb04 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20; both survivors proved equivalent (formal/survivors) | signoff full_r12_record, ee0eb04 |
| four-state run, control outputs after reset | none unknown | none unknown on the RTL and on the final netlist | scripts/fourstate.py on r12 |
| hand-off views | rebuilt views equal the committed ones | LEF, Liberty (SS, TT, FF) and SDC equal (rebuilt, 10 of 10) | signoff full_r12_record, r12 |
| Liberty port arcs against flat timing (own check) | setup and hold within 1 ps, clock-to-output within 5 ps | setup and hold within 0.01 ps; clock-to-output of `fault` 6.1 to 8.2 ps later flat than in the model: FAIL | scripts/check_views.py on r12's views |

Sign-off times every figure above with 5% OCV, 30 ps setup and 8 ps hold
uncertainty on clk_core and 100 ps on clk_cfg. The SRAM timing views are
typical only, so paths through the macros are estimates, and the macros'
power is the Liberty figure raised to the stated 4 mW for each 256 x 128.

## Release 1.0

Release 1.0 is tagged v1.0. Its figures come from run r12 (RTL ee0eb04, flow
67cee6e). `make signoff` from a clean clone of dc74fe7, which carries the same
RTL and flow, rebuilt every stage in 4 h 16 min 45 s as one command at 12
threads (peak 29.9 GB), reached databases identical to r12's and ended with
`SIGNOFF PASS` under `--release` (29 passed; the lock comparison is not
applicable in a clone outside this checkout's folder and passed here) and
the project's own checks passing except the placed-cell estimate
(runs/release_1.0.rst).

## RTL freeze

The RTL is frozen at ee0eb04. The runs of r10 and r12 call for no RTL change:
every miss was on the implementation side. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

## Open items

- Placed cells are about a third above the estimate (runs/lanes.rst gives the
  reasons for keeping two lanes).
- Hold at FF has 2.8 ps. It is met, with little room for the top level's own
  variation.
- scripts/check_views.py fails on r12's views: the `fault` output's 18 fF of
  port wire is lumped onto its driver in the Liberty model, so flat timing
  reads its clock-to-output 6.1 to 8.2 ps later than the model, beyond the
  check's 5 ps. doc/integration.rst tells the SoC to time `fault` flat or add
  that delay. A buffer at the `fault` pin would remove the difference.
- The two-port sums macros take the worst IR drop (13.5 mV), 1 mV above the
  plan's target and 4 mV inside the limit.
- The ECO stage (`make eco`, flow/eco.tcl) is shown on r10's routed
  database in runs/eco_demo.rst: with every wire removed and the global-route
  guides kept, the round routed clean in 5 iterations and lifted func hold at
  FF from -4.5 to +0.9 ps in sign-off, but took 3 h 52 min at 4 threads.
  Rerouting only the changed nets against the kept wires still meets about
  700,000 violations, and its cause on this design is not found. r12 needed no
  ECO.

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
| `make signoff` | rebuilds every stage (4 h 17 min at 12 threads, runs/release_1.0.rst) and runs `signoff run signoff/lunella_rsp.toml --release` and the project's own checks |

The test command, which CI runs, is `make ci`: the reference model's tests
and vector check, `signoff run signoff/lunella_rsp.toml --only
lock,design,bench,mutants`, the flow through placement, `signoff run --early`
on the placed database, and scripts/check_floorplan.py, which holds the placed
database and the flow settings to the floorplan and scan targets.

Generated files are committed with their generators: tests/cases/ by
model/make_cases.py, runs/layout.png by scripts/layout_image.tcl, and views/
by `make views` (flow/views.mk).
