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

![layout of release 1.3](runs/layout.png)

The picture is the routed database of release 1.3, drawn by
scripts/layout_picture.tcl and scripts/layout_picture.py (`make picture`) with
each standard cell coloured by its top-level instance: the macro row along
the north edge, the checker engine (blue) between its two banks on the west
and the primary engine (red) on the east, the comparators, memory logic and
register port in the channel between them, and the sample input, spectrum
output and detection output along the south edge, where their pins are.

## Targets and results

Release 1.3 is run r16: the RTL of ee0eb04 and the placement of releases 1.1
and 1.2 (3_place.odb SHA-1 581a0905, unchanged) with the tree stage and
repairs of commit 0b085c1. The tree stage copies the clock gates whose
branches spread beyond one driver's reach, aims branches by useful skew, reads
the SDC again once the tree is estimated, and repairs hold by path class with
16 ps of setup margin (doc/plan.rst, Clock and hold targets of release 1.3).
The whole sign-off run on its database and GDS gives `SIGNOFF PASS` with the
release bars (`signoff run signoff/lunella_rsp.toml --release`, folder
build/signoff/release, after the figures were recorded with `--record`).
runs/r16_release_1_3.rst reads release 1.2's hold endpoints by class and its
worst setup paths and records every attempt, and runs/runs.csv lists every
run.

Targets of release 1.3 (doc/plan.rst, Clock and hold targets of release 1.3):

| figure | release 1.2 (r14) | target | release 1.3 (r16, 0b085c1) |
|---|---|---|---|
| hold cells in the final netlist | 9,701 | at most 1,500 | 2,678 (missed) |
| final cells | 78,156 | at most 71,500 | 71,182 |
| setup, func, SS, sign-off | +2.3 ps | at least +15.6 ps | +24.5 ps (TT +136.1, FF +191.6; shift +306.9 ps at SS) |
| hold, sign-off, both modes, every corner | +5.3 ps at FF | at least +5 ps | +0.03 ps at FF, +3.7 ps at SS, +7.0 ps at TT, the same in both modes (missed) |
| cell power at TT on the workload (total minus macros) | 24.77 mW | at most 24.5 mW | 24.69 mW (missed by 0.19 mW) |
| clock network power at TT | 6.13 mW | at most 7.0 mW | 6.25 mW |
| clk_core skew at SS, sign-off | 85.1 ps | at most 70 ps | 50.9 ps |
| spread after the tree at SS (clock_report, placement parasitics) | 112.6 ps | at most 110 ps | 80.7 ps |
| clk_core mean insertion at SS, sign-off | 297.1 ps | at most 320 ps | 295.5 ps |

Every figure of the last column is from sign-off's run on r16 except the
spread (scripts/clock_report.tcl with placement parasitics on the
global-route database), the hold cells (HB cells in 6_final.v) and the power
groups (scripts/power_groups.tcl with sign-off's workload activity).

Targets of the specification:

| target | limit | result | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with --release (30 passed; frozen, antenna, levels and faults not applicable) | r16 release run, 9f6027b |
| clk_core setup at SS, func, extracted | WNS >= 0 | +24.5 ps, TNS 0 (TT +136.1 ps, FF +191.6 ps) | r16 release run, 0b085c1 |
| setup in shift, extracted | WNS >= 0 | +306.9 ps at SS (TT +511.0, FF +619.1) | r16 release run, 0b085c1 |
| hold in func and shift, extracted | >= 0 | +3.7 ps at SS, +7.0 ps at TT, +0.03 ps at FF in both modes | r16 release run, 0b085c1 |
| clock slew at registers, TT | <= 60 ps | 25.2 ps | r16 release run, 0b085c1 |
| port registers against the mean arrival, func | within 5% of the period (47 ps) | 27.1 ps at SS, 20.1 ps at TT, 16.1 ps at FF | scripts/clock_report.tcl on r16's routed database |
| static IR drop per rail | <= 2.5% | VDD 1.93% (13.5 mV) at 60.1 mW | r16 release run, 0b085c1 |
| DRC (kit deck) | no class beyond a stock block's | 0 judged markers (49,878 stock markers in the rules that stock blocks also break, not judged) | r16 release run, 0b085c1 |
| LVS (pins and nets traced in the GDS) | pass | pass | r16 release run, 0b085c1 |
| detailed route violations | 0 | 0 (7 iterations, 36 min 15 s at 12 threads, peak 14.5 GB) | r16, 0b085c1 |
| global route overflow, M2 to M7 | 0 | 0 (17.8% of the resources in use) | r16, 0b085c1 |
| netlist against the RTL (rtl), equivalence, gate-level bench | pass | pass, pass, 24 of 24 | r16 release run, 0b085c1 |
| power at TT, workload | | 60.05 mW (35.37 mW of it the macros) | r16 release run, 0b085c1 |
| range cycles per chirp (workload) | <= 13,500 | 13,072 | r16 release run (bench), ee0eb04 |
| die | 1.5:1, at most 35,600 um2 | 231.228 x 153.900 um (35,586 um2), 1.502:1 | r16 release run, 0b085c1 |
| core area, utilization | 54% at the floorplan | 34,759 um2, 53.8% at the floorplan, 55.8% after routing | scripts/check_cells.py on r16 |
| synthesized, placed and final cells | about 50,000 placed (estimate) | 68,375, 66,214, 71,182 (open, signoff/pending) | r16, scripts/check_cells.py and sign-off |
| SLVT share | <= 32% of cells | 12.6% of the final cells | scripts/check_cells.py on r16 |
| scan chains | 8, within 10% | 8 chains, 12,527 scan flops, one lockup latch; shift simulated through every chain on the final netlist | r16, scripts/scan_shift.py |
| clock insertion and skew, clk_core | | 295.5 ps mean at SS (225.9 TT, 186.5 FF), 50.9 ps skew | r16 release run, 0b085c1 |
| testbench runs, coverage | all pass, 90% lines and branches | bench check 16 of 16, gate-level 24 of 24, 100% lines, 99.4% branches | r16 release run, ee0eb04 |
| mutants | 85% of 30, 70% of 20 | 29 of 30 (96.7%), 19 of 20 (95%); survivors 25 and 97 as in release 1.2 (formal/survivors) | r16 release run, ee0eb04 |
| four-state run, control outputs after reset | none unknown | none unknown on the RTL and on the final netlist | scripts/fourstate.py on r16 |
| hand-off views | rebuilt views equal the committed ones | LEF, Liberty (SS, TT, FF) and SDC equal (rebuilt, 10 of 10) | r16 release run, 9f6027b |
| Liberty port arcs against flat timing (own check) | setup and hold within 1 ps, clock-to-output within 5 ps | pass at SS, TT and FF (836 arcs each): setup and hold within 1 ps, clock-to-output within 5 ps; `fault` 0.40 to 0.42 ps later flat | scripts/check_views.py on r16's views |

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
| 1.3 | 0b085c1 (built), 9f6027b (views and recorded figures) | base flow with gate copies and hold repair by class, run r16 | SIGNOFF PASS with --release (30 passed), after `--record`, in a working tree of 9f6027b | runs/r16_release_1_3.rst |

Release 1.3 keeps the RTL, the floorplan, the pins and the placement of
release 1.2 and changes the tree stage (flow/clock_tree.tcl), the shift
session (flow/shift_hold.tcl) and the repairs after global routing
(flow/pre_route.tcl, flow/route_hold.tcl), which share flow/hold_repair.tcl.
No ECO round ran on the routed database. Sign-off judges the base flow's
database and has no `[frozen]` table.

`make signoff` was not run from a clean clone for release 1.3. The session
that built the release had no room for a rebuild from synthesis (about 5 h)
beside it, so the clean-clone rebuild of this release, and its time, are left
for a session of its own. The release was built in a working tree of commit
0b085c1 on this machine: `make grt` (tree stage, shift session and global
route) took 36 min 49 s, `make final` 55 min 35 s, `make views` about 22 min,
and the sign-off runs 18 min 22 s (`--record --only layout,timing,decks`) and
28 min 39 s (peak 8.9 GB) (`--release`).

## Open items

- Hold at sign-off is +0.03 ps at FF and +3.7 ps at SS against the +5 ps
  target, on two endpoints that are timed from input ports:
  `u_sample_input.skid_data[0][67]/D` from `sample_tdata[3]` (FF) and
  `u_spectrum_output/g_entry[9].entry_data[13]/SI` from `scan_in[2]` (SS).
  The tree stage gave them the 12 ps margin of register D inputs instead of
  the 27 ps of the port class, because it matched the port endpoints by a
  name form that escapes brackets (design review row 42). The ECO round of
  flow/eco_list.tcl (hold to 7 ps on the routed database's extraction) would
  repair them and was not run in the time of this release. Its route's effect
  on the clock nets' TAPER marks and the retry of flow/eco.tcl on DRT-1231
  are therefore not exercised either.
- Hold cells are 2,678 against at most 1,500 (release 1.2: 9,701). By pass,
  the tree stage put 910 on SRAM inputs, which need 50 ps of hold at every
  corner, 548 on scan links between gates (margin 21 ps), among them the
  clk_cfg registers with their 100 ps of hold uncertainty, and 693 on register
  D inputs (runs/r16_release_1_3.rst). Aiming the SRAM clocks at the earliest
  branch (r16c) moved cells between passes and not their total.
- Cell power at TT is 24.69 mW against at most 24.5 mW. The hold cells gave
  0.21 mW back (0.39 to 0.19 mW) and the 25 gate copies with their drivers
  took 0.12 mW in the clock network (6.13 to 6.25 mW). Leakage is 0.16 mW, so
  leakage recovery cannot pay for the rest, and power recovery by sizing on
  the routed database was not run.
- The margin rule takes each class's drop over the endpoints that release
  1.2's repair left at its margin, which understates the drop of endpoints
  with more wire that now sit near the lower margins (design review row 43).
  On r16's extraction no register D input fell below +5 ps.
- Useful skew moved 12 branches, from slacks read before the repair, and
  missed its aims by up to 23 ps. With a setup repair first (r16b) no branch
  qualified (design review row 46).
- Placed cells are about a third above the estimate (runs/lanes.rst gives the
  reasons for keeping two lanes).
- The two-port sums macros take the worst IR drop (13.5 mV), 1 mV above the
  plan's target and 4 mV inside the limit (doc/integration.rst).
- The ECO session's stand-alone router check (`drt::check_drc`) still finds
  25 to 146 markers of at most 32 nm in each 60 x 60 um window of release
  1.0's unedited database, which its route stage counted clean and sign-off's
  DRC check passes (runs/r13_eco_fault.rst). Its input checks have been seen
  to fail on bad inputs (runs/eco_checks.rst, `make eco-checks`).
- The clock double-spacing rule of the distribution and driver nets is not
  checked by sign-off, which reads the LEF's spacing.
- Design review rows 29, 33, 37, 41 to 43 and 46 are open
  (doc/design_review.rst).

## RTL freeze

The RTL is frozen at ee0eb04. The runs of r10 and r12 call for no RTL change:
every miss was on the implementation side. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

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
| `make hold-classes` | hold endpoints by class: the flow's estimates on the routed flow's databases against the recorded sign-off run's extraction (scripts/hold_classes.sh) |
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
