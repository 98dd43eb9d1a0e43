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

![layout of release 1.2](runs/layout.png)

The picture is the routed database of release 1.2, drawn by
scripts/layout_picture.tcl and scripts/layout_picture.py (`make picture`) with
each standard cell coloured by its top-level instance: the macro row along
the north edge, the checker engine (blue) between its two banks on the west
and the primary engine (red) on the east, the comparators, memory logic and
register port in the channel between them, and the sample input, spectrum
output and detection output along the south edge, where their pins are.

## Targets and results

Release 1.2 is run r14: the RTL of ee0eb04 and release 1.1's placement
(3_place.odb SHA-1 581a0905, unchanged) with the project's own clock tree,
flow/clock_tree.tcl of commit cc10346, in place of the stock tree builder. The
`fault` port buffer of release 1.1 is placed in the tree stage. The whole
sign-off run on its database and GDS gives `SIGNOFF PASS` with the release bars (30 passed; frozen, antenna, levels and faults not applicable) (`signoff run
signoff/lunella_rsp.toml --release`, folder build/signoff/release, after the
figures were recorded with `--record`). runs/r14_clock_tree.rst reads release
1.1's tree and records every tree attempt, and runs/runs.csv lists every run.

Targets of release 1.2 (doc/plan.rst, Clock targets of release 1.2):

| figure | release 1.1 (r13) | target | release 1.2 (r14, cc10346) |
|---|---|---|---|
| clk_core skew at SS, sign-off | 118 ps | at most 70 ps | 85.1 ps (missed) |
| clk_core mean insertion at SS, sign-off | 364 ps | at most 320 ps | 297.1 ps |
| spread after the tree at SS (clock_report, placement parasitics) | 216 ps | at most 110 ps | 112.6 ps (missed by 2.6 ps) |
| hold cells in the final netlist | 4,777 | at most 1,500 | 9,701 (missed) |
| hold, sign-off, both modes, every corner | +2.8 ps at FF | at least +5 ps | +5.3 ps at FF, +14.4 ps at SS, +15.2 ps at TT |
| setup, func, SS, sign-off | +15.6 ps | at least +15.6 ps | +2.3 ps (missed; TT +159.6, FF +210.9, shift +311.6 ps at SS) |
| cell power at TT on the workload (total minus macros) | 26.26 mW | at most 24.5 mW | 24.77 mW (missed by 0.27 mW) |
| clock network power at TT | 7.70 mW | at most 7.0 mW | 6.13 mW |
| final cells | 74,551 | at most 71,500 | 78,156 (missed) |

Every figure of the last column is from sign-off's run on r14 except the
spread (scripts/clock_report.tcl on the database after the tree), the hold
cells (HB cells in 6_final.v) and the power groups (scripts/power_groups.tcl
with sign-off's workload activity).

Targets of the specification:

| target | limit | result | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with --release (30 passed; frozen, antenna, levels and faults not applicable) | r14 release run, cc10346 |
| clk_core setup at SS, func, extracted | WNS >= 0 | +2.3 ps, TNS 0 (TT +159.6 ps, FF +210.9 ps) | r14 release run, cc10346 |
| setup in shift, extracted | WNS >= 0 | +311.6 ps at SS (TT +519.1, FF +625.9) | r14 release run, cc10346 |
| hold in func and shift, extracted | >= 0 | +14.4 ps at SS, +15.2 ps at TT, +5.3 ps at FF in both modes | r14 release run, cc10346 |
| clock slew at registers, TT | <= 60 ps | 27.3 ps | r14 release run, cc10346 |
| port registers against the mean arrival, func | within 5% of the period (47 ps) | 25.3 ps at SS, 18.2 ps at TT, 14.9 ps at FF | scripts/clock_report.tcl on r14's routed database |
| static IR drop per rail | <= 2.5% | VDD 1.93% (13.5 mV) at 60.1 mW | r14 release run, cc10346 |
| DRC (kit deck) | no class beyond a stock block's | 0 judged markers (49,918 stock markers in the rules that stock blocks also break, not judged) | r14 release run, cc10346 |
| LVS (pins and nets traced in the GDS) | pass | pass | r14 release run, cc10346 |
| detailed route violations | 0 | 0 (7 iterations, 44 min 44 s at 12 threads) | r14, cc10346 |
| global route overflow, M2 to M7 | 0 | 0 (18.3% of the resources in use) | r14, cc10346 |
| netlist against the RTL (rtl), equivalence, gate-level bench | pass | pass, pass, 24 of 24 | r14 release run, cc10346 |
| power at TT, workload | | 60.13 mW (35.37 mW of it the macros) | r14 release run, cc10346 |
| range cycles per chirp (workload) | <= 13,500 | 13,072 | r14 release run (bench), ee0eb04 |
| die | 1.5:1, at most 35,600 um2 | 231.228 x 153.900 um (35,586 um2), 1.502:1 | r14 release run, cc10346 |
| core area, utilization | 54% at the floorplan | 34,759 um2, 53.8% at the floorplan, 57.8% after routing | scripts/check_cells.py on r14 |
| synthesized, placed and final cells | about 50,000 placed (estimate) | 68,375, 66,214, 78,156 (open, signoff/pending) | r14, scripts/check_cells.py |
| SLVT share | <= 32% of cells | 11.5% of the final cells | scripts/check_cells.py on r14 |
| scan chains | 8, within 10% | 8 x 1,565 to 1,566, one lockup latch; shift simulated through every chain on the final netlist | r14, scripts/scan_shift.py |
| clock insertion and skew, clk_core | | 297.1 ps mean at SS (227.2 TT, 187.6 FF), 85.1 ps skew | r14 release run, cc10346 |
| testbench runs, coverage | all pass, 90% lines and branches | 12 of 12 runs (bench check 16 of 16), 100% lines, 99.4% branches | r14 release run, ee0eb04 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20; both survivors proved equivalent (formal/survivors) | r14 release run, ee0eb04 |
| four-state run, control outputs after reset | none unknown | none unknown on the RTL and on the final netlist | scripts/fourstate.py on r14 |
| hand-off views | rebuilt views equal the committed ones | LEF, Liberty (SS, TT, FF) and SDC equal (rebuilt, 10 of 10) | r14 release run, cc10346 |
| Liberty port arcs against flat timing (own check) | setup and hold within 1 ps, clock-to-output within 5 ps | pass at SS, TT and FF (836 arcs each): setup and hold within 1 ps, clock-to-output within 5 ps; `fault` 0.47 to 0.50 ps later flat | scripts/check_views.py on r14's views |

Sign-off times every figure above with 5% OCV, 30 ps setup and 8 ps hold
uncertainty on clk_core and 100 ps on clk_cfg. The SRAM timing views are
typical only, so paths through the macros are estimates, and the macros'
power is the Liberty figure raised to the stated 4 mW for each 256 x 128.

## Releases

| release | commit | database | sign-off | record |
|---|---|---|---|---|
| 1.0 | c6c9089 (RTL ee0eb04, flow 67cee6e) | base flow, run r12 | SIGNOFF PASS with --release, from a clean clone in 4 h 16 min 45 s | runs/release_1.0.rst |
| 1.1 | 1faf245 (built and signed off; records in the commit after it) | ECO on 1.0's routed database, run r13: one buffer at `fault` | SIGNOFF PASS with --release (31 passed), `make signoff` in this checkout | runs/r13_eco_fault.rst |
| 1.2 | cc10346 (built; views, records and verdict in the commits after it) | base flow with the project's clock tree, run r14 | SIGNOFF PASS with --release (30 passed), after `--record`, in this checkout | runs/r14_clock_tree.rst |

Release 1.2 keeps the RTL, the floorplan, the pins and the placement of
release 1.0 and replaces the tree stage: `make cts` runs flow/clock_tree.tcl
on the placed database instead of the ORFS tree builder, followed by the shift
hold session (flow/shift_hold.tcl). The `fault` buffer of release 1.1 is
inserted at the start of the tree stage, where it is legalized and timed with
the tree, rather than by an ECO on the routed database, because the ECO costs
a detailed route of its own (48 min) and the tree stage has to be rerun
anyway. `make eco` stays for later changes on the routed database
(flow/eco_list.tcl now holds a hold repair round). Sign-off judges the base
flow's database again and has no `[frozen]` table, since the clock tree and
the hold cells change.

`make signoff` was not timed from a clean clone for this release: the
machine's cores and memory were taken by the tree attempts and the release
build through the whole session, and a clean clone rebuilds from synthesis
(about 5 h). The release was built in this checkout: `make grt` (tree stage,
shift session and global route) took 23 min 32 s, `make final` 56 min 44 s,
`make views` 21 min 36 s and the two sign-off runs 16 min 21 s (`--record --only layout,timing,decks`) and 24 min 08 s (`--release`, peak 9.5 GB).

## Open items

- The hold cells (9,701 against at most 1,500) and the final cells (78,156
  against at most 71,500) are missed. They are set by the 20 ps hold margin on
  the scan links, most of which keep 15 to 20 ps of hold slack at FF: with the
  tree of release 1.2 and no hold repair, 8,252 scan-in pins and 1,510 other
  register inputs lie below 20 ps, and 1,780 and 971 below 15 ps (run a6,
  runs/r14_clock_tree.rst). A margin of about 8 ps on scan-in pins, whose
  extraction differs little from the estimate, with 20 ps elsewhere would
  leave about 1,900 endpoints. This needs a repair in two passes and was not
  run.
- Setup at SS is +2.3 ps against release 1.1's +15.6 ps. r15b kept 16 ps of
  setup margin in both repairs and reached +25 ps in the flow, but its hold
  fell to +1.7 ps in func and -1.5 ps in shift at FF, so it was not released.
- The spread after the tree (112.6 ps against 110 ps) and the sign-off skew
  (85.1 ps against 70 ps) are missed. The latest branches are those of the
  widest gates (`u_primary/u_gate_beat`, `u_checker/u_gate_queue`), which one
  driver cannot balance, and drivers per group of branches (r15) put the gate
  on a long net instead (design review rows 29 and 33).
- Cell power at TT is 24.77 mW against at most 24.5 mW. The tree took
  1.57 mW from the clock network and the extra hold cells added 0.12 mW. The
  cells' whole leakage is 0.16 mW (0.66% of their power), so leakage recovery
  could not close the gap and was not run (scripts/power_groups.tcl, r14).
- Placed cells are about a third above the estimate (runs/lanes.rst gives the
  reasons for keeping two lanes).
- The two-port sums macros take the worst IR drop, above the plan's 12.5 mV
  target and inside the limit (doc/integration.rst).
- The ECO session's stand-alone router check (`drt::check_drc`) still finds
  25 to 146 markers of at most 32 nm in each 60 x 60 um window of release 1.0's
  unedited database, which its route stage counted clean and sign-off's DRC
  check passes (runs/r13_eco_fault.rst). The round with no edit was not run.
  The retry of flow/eco.tcl on DRT-1231 has not been seen to run. Its input
  checks have been seen to fail on bad inputs (runs/eco_checks.rst, `make
  eco-checks`).
- Design review rows 29, 33, 37 and 41 are open (doc/design_review.rst).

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
| `make cts`, `make grt` | continue the flow through the clock tree (flow/clock_tree.tcl, with the shift hold repair) and global routing |
| `make route`, `make final` | continue the flow to the routed database and the GDS |
| `make views` | writes the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make check-views` | compares the views' port arcs and pins with the routed database (scripts/check_views.py) |
| `make eco` | runs the ECO of flow/eco_list.tcl on the base flow's routed database (build/flow/results/asap7/lunella_rsp/eco) |
| `make eco-checks` | runs flow/eco.tcl on bad inputs (tests/eco_cases/eco_list_*.tcl) and checks that each stops with its error before the route |
| `make picture` | draws runs/layout.png from the routed database |
| `make signoff` | rebuilds every stage, writes the views, and runs `signoff run signoff/lunella_rsp.toml --release`, `make check-views` and the project's own checks |

The test command, which CI runs, is `make ci`: the reference model's tests
and vector check, `signoff run signoff/lunella_rsp.toml --only
lock,design,bench,mutants`, the flow through placement, `signoff run --early`
on the placed database, and scripts/check_floorplan.py, which holds the placed
database and the flow settings to the floorplan and scan targets.

Generated files are committed with their generators: tests/cases/ by
model/make_cases.py, runs/layout.png by `make picture` (scripts/layout_picture.tcl
and scripts/layout_picture.py), and views/
by `make views` (flow/views.mk).
