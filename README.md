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

![layout of release 1.4](runs/layout.png)

The picture is the routed database of release 1.4, drawn by
scripts/layout_picture.tcl and scripts/layout_picture.py (`make picture`) with
each standard cell coloured by its top-level instance: the macro row along
the north edge, the checker engine (blue) between its two banks on the west
and the primary engine (red) on the east, the comparators, memory logic and
register port in the channel between them, and the sample input, spectrum
output and detection output along the south edge, where their pins are.

## Targets and results

Release 1.4 carries the run control repair of commit 44e1acd: setting `run`
again before the slice has stopped leaves the earlier run's work intact
(doc/plan.rst, Run control). It is run r17, built from synthesis with the
flow and tree stage of release 1.3 and one fix to the hold repair's port
class (commit 2c8f2e3), followed by the ECO stage of commit a8c8b62 on the
routed database: one buffer on a hold cell's long wire and hold to 7 ps on
extraction. The whole sign-off run on the ECO's database and GDS gives
`SIGNOFF PASS` with the release bars (`signoff run signoff/lunella_rsp.toml
--release`, folder build/signoff/release, after the figures were recorded
with `--record`). runs/r17_release_1_4.rst records the run, and
runs/runs.csv lists every run.

Targets of release 1.3, which release 1.4 keeps (doc/plan.rst, Clock and hold
targets of release 1.3):

| figure | release 1.3 (r16) | target | release 1.4 (r17 with its ECO, a8c8b62) |
|---|---|---|---|
| hold cells in the final netlist | 2,678 | at most 1,500 | 2,809 (missed) |
| final cells | 71,182 | at most 71,500 | 71,241 |
| setup, func, SS, sign-off | +24.5 ps | at least +15.6 ps | +29.1 ps (TT +123.1, FF +167.9) |
| hold, sign-off, both modes, every corner | +0.03 ps at FF | at least +5 ps | +8.3 ps at SS, +9.2 ps at TT, +7.3 ps at FF, the same in both modes |
| cell power at TT on the workload (total minus macros) | 24.69 mW | at most 24.5 mW | 24.37 mW |
| clock network power at TT | 6.25 mW | at most 7.0 mW | 6.02 mW |
| clk_core skew at SS, sign-off | 50.9 ps | at most 70 ps | 43.1 ps |
| spread after the tree at SS (clock_report, placement parasitics) | 80.7 ps | at most 110 ps | 66.5 ps |
| clk_core mean insertion at SS, sign-off | 295.5 ps | at most 320 ps | 295.8 ps |

Every figure of the last column is from sign-off's run on the ECO's database
except the spread (scripts/clock_report.tcl with placement parasitics on
r17's global-route database), the hold cells (HB cells in 6_final.v) and the
power groups (scripts/power_groups.tcl with sign-off's workload activity).
The workload now runs at the limits of the DMA model, so the power figures of
1.3 and 1.4 come from different activity.

Targets of the specification:

| target | limit | result | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with --release (31 passed; antenna, levels and faults not applicable) | r17 release run, 1dab6df |
| clk_core setup at SS, func, extracted | WNS >= 0 | +29.1 ps, TNS 0 (TT +123.1 ps, FF +167.9 ps) | r17 release run, a8c8b62 |
| setup in shift, extracted | WNS >= 0 | +190.2 ps at SS (TT +433.5, FF +565.2) | r17 release run, a8c8b62 |
| hold in func and shift, extracted | >= 0 | +8.3 ps at SS, +9.2 ps at TT, +7.3 ps at FF in both modes | r17 release run, a8c8b62 |
| clock slew at registers, TT | <= 60 ps | 30.6 ps | r17 release run, a8c8b62 |
| port registers against the mean arrival, func | within 5% of the period (47 ps) | 16.3 ps at SS, 11.3 ps at TT, 8.6 ps at FF | r17 release run, a8c8b62 |
| static IR drop per rail | <= 2.5% | VDD 1.93% (13.5 mV) at 59.7 mW | r17 release run, a8c8b62 |
| DRC (kit deck) | no class beyond a stock block's | 0 judged markers (49,848 stock markers in the rules that stock blocks also break, not judged) | r17 release run, a8c8b62 |
| LVS (pins and nets traced in the GDS) | pass | pass | r17 release run, a8c8b62 |
| detailed route violations | 0 | 0 (base flow: 8 iterations, 26 min 17 s at 12 threads, peak 14.8 GB; ECO round 1: 10 nets, 2 iterations) | r17, 44e1acd and a8c8b62 |
| global route overflow, M2 to M7 | 0 | 0 (17.7% of the resources in use) | r17, 44e1acd |
| ECO against the routed database ([frozen]) | ports, logic, tree, placement, pins, outline kept | 5 cells added, none moved, resized or removed, 196 nets routed again | r17 release run, a8c8b62 |
| netlist against the RTL (rtl), equivalence, gate-level bench | pass | pass (12,632 registers), pass (12,570 registers), 24 of 24 | r17 release run, a8c8b62 |
| power at TT, workload | | 59.73 mW (35.36 mW of it the macros) | r17 release run, a8c8b62 |
| range cycles per chirp (workload at the DMA model's limits) | <= 13,500 | 13,256 | r17 release run (bench), cb702d2 |
| die | 1.5:1, at most 35,600 um2 | 231.282 x 153.900 um (35,594 um2), 1.503:1 | r17 release run, 44e1acd |
| core area, utilization | 54% at the floorplan | 34,767 um2, 53.8% at the floorplan, 55.8% after routing | scripts/check_cells.py on r17 |
| synthesized, placed and final cells | about 50,000 placed (estimate) | 68,312, 66,138, 71,241 (open, signoff/pending) | r17, scripts/check_cells.py and sign-off |
| SLVT share | <= 32% of cells | 13.6% of the final cells | scripts/check_cells.py on r17 |
| scan chains | 8, within 10% | 8 chains of 1,570 or 1,571, 12,566 scan flops, one lockup latch; shift simulated through every chain on the final netlist | r17, scripts/scan_shift.py |
| clock insertion and skew, clk_core | | 295.8 ps mean at SS (225.8 TT, 186.3 FF), 43.1 ps skew | r17 release run, a8c8b62 |
| testbench runs, coverage | all pass, 90% lines and branches | bench check 16 of 16, gate-level 24 of 24, 99.8% of lines (1,300 of 1,302), 99.3% of branches (551 of 555) | r17 release run, cb702d2 |
| mutants | 85% of 30, 70% of 20 | 29 of 30 (96.7%), 19 of 20 (95%); survivors 25 and 97 as in release 1.3 (formal/survivors) | r17 release run, cb702d2 |
| four-state run, control outputs after reset | none unknown | none unknown on the RTL and on the final netlist | scripts/fourstate.py on r17's ECO |
| hand-off views | rebuilt views equal the committed ones | LEF, Liberty (SS, TT, FF) and SDC equal (rebuilt, 10 of 10) | r17 release run, 1dab6df |
| Liberty port arcs against flat timing (own check) | setup and hold within 1 ps, clock-to-output within 5 ps | pass at SS, TT and FF (836 arcs each): setup and hold within 1 ps, clock-to-output within 5 ps; `fault` 0.22 to 0.23 ps later flat | scripts/check_views.py on r17's views |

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
| 1.4 | 44e1acd (RTL and base flow built), a8c8b62 (ECO), 1dab6df (views and recorded figures) | base flow from synthesis with the run control repair, run r17, and two ECO rounds | SIGNOFF PASS with --release (31 passed), after `--record`, in this checkout | runs/r17_release_1_4.rst |

Release 1.4 changes the RTL (sample_input, retained_buffer, lockstep_control,
magnitude_integrator and the top), so the flow ran again from synthesis. The
floorplan, pins, tree stage and repairs are release 1.3's, with the port class
fix. The ECO stage (flow/eco.tcl with flow/eco_list.tcl) runs on the base
flow's routed database, and sign-off judges its database with a `[frozen]`
table against the base one. Release 1.1's ECO list, a buffer at `fault`, ran
at commit 1faf245 and is in that commit's flow/eco_list.tcl.

The release was built in this checkout, on a machine with 15 cores: `make
final` from synthesis took 1 h 18 min, `make eco` 29 min, `make views` about
14 min, and the sign-off runs 11 min (`--record --only
layout,timing,decks,frozen`) and 20 min 39 s (`--release`). `make signoff` in
a clean clone of commit 95534e6 then took 2 h 9 min 11 s at the same thread
count. It gave `SIGNOFF PASS` with the release bars (30 passed; lock not
applicable in that folder, which has no locked copy beside it), check-views
and the own checks passed as here, and its placed, routed and ECO databases
equal this checkout's (SHA-1 9dc0cc30, f72896f8 and 94211635).

## Open items

- Hold cells are 2,809 against at most 1,500. The port class, now matched in
  one name form (design review row 42), holds 422 endpoints at 27 ps of
  margin. Its first pass, held to 16 ps of setup margin, stopped short
  (RSZ-0064), and the pass without it closed the class. The netlist holds 282
  more hold cells than the passes' own counts add up to, taken to be that
  first pass's cells. The SRAM inputs (50 ps
  of hold at every corner) took 810 cells and the scan links between gates,
  with the clk_cfg registers and their 100 ps of hold uncertainty, 601.
- The port class takes every endpoint that some hold path from a port
  reaches, not the start of each endpoint's worst hold path.
- The margin rule takes each class's drop over release 1.2's endpoints at the
  margin, which understates the drop of endpoints with more wire (design
  review row 43). The base flow of r17 missed sign-off hold by 3.0 ps on a
  scan-in endpoint, and the ECO stage repaired it.
- Useful skew aims from slacks read before the repair and can miss by 20 ps
  or more (design review row 46).
- A range bin's first pair with no clean beat in its first pass and its replay
  gives no first-commit mark (design review row 52). `fault` is raised by
  then.
- Lines 96 and 97 of rtl/sample_input.sv (a whole pair's last beat and the
  next pair's first both in the input buffer when run is set again) are never
  reached by the testbench. By reading of the RTL no port sequence reaches
  them, since the next pair's first beat is taken only with `run` set and a
  full input buffer drains in the next cycle. This was not proved.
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
- The sample source's stability check in the testbench is off in the cycle in
  which the bench resets the DMA channel after a framing error or a core
  reset.
- Design review rows 29, 33, 37, 41, 43, 46 and 52 are open
  (doc/design_review.rst).

## RTL freeze

The RTL was frozen at ee0eb04. Commit 44e1acd changes it for the run control
repair, with four testbench cases that fail on ee0eb04 as its reason (design
review rows 48 to 51). A later RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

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
| `make eco` | runs the ECO rounds of flow/eco_list.tcl on the base flow's routed database (build/flow/results/asap7/lunella_rsp/eco), the release's database |
| `make eco-checks` | runs flow/eco.tcl on bad inputs (tests/eco_cases/eco_list_*.tcl) and checks that each stops with its error before the route |
| `make picture` | draws runs/layout.png from the ECO's database |
| `make hold-classes` | hold endpoints by class: the flow's estimates on the routed flow's databases against the recorded sign-off run's extraction (scripts/hold_classes.sh) |
| `make signoff` | rebuilds every stage and the ECO, writes the views, and runs `signoff run signoff/lunella_rsp.toml --release`, `make check-views` and the project's own checks |

The test command, which CI runs, is `make ci`: the reference model's tests
and vector check, `signoff run signoff/lunella_rsp.toml --only
lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early`
on the placed database, and scripts/check_floorplan.py, which holds the placed
database and the flow settings to the floorplan and scan targets.

Generated files are committed with their generators: tests/cases/ by
model/make_cases.py, runs/layout.png by `make picture` (scripts/layout_picture.tcl
and scripts/layout_picture.py), and views/
by `make views` (flow/views.mk).
