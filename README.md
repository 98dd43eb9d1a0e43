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

![layout of run r10](runs/layout.png)

The picture is the routed database of run r10 (commit 00b9146), written by
scripts/layout_image.tcl with the wires hidden: the macro row along the north
edge, each engine in the channel between its two banks, and the south band
with the packer, comparators, FIFOs, magnitude, CFAR and the two sums macros.

## Targets and results

The macro is not signed off. Run r10 took the RTL of ee0eb04 through the flow
of 00b9146 to a routed GDS with no router violation, and the whole sign-off
run on it ends `SIGNOFF OPEN`: every check runs, 24 pass, and the four that
fail (slack, clocks, ir and drc) stand in signoff/pending with their figures
and causes. runs/r10_full_pass.rst has the run and its diagnosis,
runs/signoff_r10.rst the sign-off summary, worst paths and congestion, and
runs/runs.csv lists every run.

| target | limit | result | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; slack, clocks, ir and drc fail, all listed in signoff/pending | signoff full_r10b on r10, 00b9146 |
| clk_core setup at SS, func, extracted | WNS >= 0 | +3.9 ps, TNS 0 (TT +160 ps, FF +214 ps) | signoff full_r10b, r10 |
| setup in shift, extracted | WNS >= 0 | +528 ps at SS (TT +667, FF +742) | signoff full_r10b, r10 |
| hold in func, extracted | >= 0 | -20.1 ps at SS (1 endpoint, scan_in[4]), -8.3 ps at TT (1), -4.5 ps at FF (21, TNS -42.8 ps) | signoff full_r10b, r10 |
| hold in shift, extracted | >= 0 | -169 ps at SS (46 endpoints, TNS -6.35 ns), -134 ps at TT (46), -119 ps at FF (90) | signoff full_r10b, r10 |
| clock slew at registers, TT | <= 60 ps | 81.5 ps on 38 pins | signoff full_r10b, r10 |
| static IR drop per rail | <= 2.5% | VDD 3.17% (22.2 mV), VSS 3.03% (21.2 mV) at 60.9 mW | signoff full_r10b, r10 |
| DRC (kit deck) | no class beyond a stock block's | 52 V1.S.3 markers | signoff full_r10b, r10 |
| LVS (pins and nets traced in the GDS) | pass | pass | signoff full_r10b, r10 |
| detailed route violations | 0 | 0 after 7 iterations (1 h 24 min, 12 threads) | r10, 00b9146 |
| global route overflow, M2 to M7 | 0 | 0 (17.2% of the resources in use) | r10, 00b9146 |
| netlist against the RTL (rtl), equivalence, gate-level bench | pass | pass, pass, 24 of 24 | signoff full_r10b, r10 |
| power at TT, workload | | 60.9 mW (35.4 mW of it the macros) | signoff full_r10b, r10 |
| range cycles per chirp (workload) | <= 13,500 | 13,072 | signoff full_r10b (bench), ee0eb04 |
| die | 1.5:1, outline at 54% | 231.228 x 153.900 um (35,586 um2), 1.502:1 | r10, 00b9146 |
| core area, utilization | 54% at the floorplan | 34,759 um2, 53.8% at the floorplan, 55.9% after routing | r10, 00b9146 |
| synthesized, placed and final cells | about 50,000 placed (estimate) | 68,375, 66,214, 71,572 | r10, 00b9146 |
| SLVT share | <= 32% of cells | 13.4% of the final cells | scripts/check_cells.py on r10 |
| scan chains | 8, within 10% | 8 x 1,565 to 1,566, one lockup latch; shift simulated through every chain on the final netlist | r10, scripts/scan_shift.py |
| clock insertion and skew, clk_core | | 358 ps mean at SS, 144 ps spread; port registers within 39 ps of the mean (limit 47) | scripts/clock_report.tcl on r10 |
| testbench runs, coverage | all pass, 90% lines and branches | 12 of 12, 100% lines, 99.4% branches | signoff full_r10b, ee0eb04 |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | signoff full_r10b, ee0eb04 |
| four-state run, control outputs after reset | none unknown | none unknown on the RTL and on the final netlist | scripts/fourstate.py on r10 |

Sign-off times every figure above with 5% OCV, 30 ps setup and 8 ps hold
uncertainty on clk_core and 100 ps on clk_cfg. The SRAM timing views are
typical only, so paths through the macros are estimates, and the macros'
power is the Liberty figure raised to the stated 4 mW for each 256 x 128.

## RTL freeze

The RTL is frozen at ee0eb04. The runs of r10 call for no RTL change: setup is
met, the misses are in hold, clock slew, the power grid and the DRC deck, all
on the implementation side. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

## Open items

- Hold: sign-off times the D pins of scan flops in shift, where the register
  port crossings, the reset inputs and cfg_rdata miss by up to 169 ps, and the
  flow's 5 ps margin leaves 21 func paths 4.5 ps short at FF. A repair in shift
  with scan_en left free, on the routed database of r10, found 865 endpoints
  under a 10 ps margin and closed them with 835 cells, but rerouting the
  changed nets in the same session failed: the router counted 705,478
  violations against the existing wires in its first iteration. That repair
  belongs before detailed routing in the next run.
- Clock slew: leaf nets of up to 54 um in the gated branches and SRAM clock
  pins hung on leaves up to 60 um away. Smaller sink clusters alone did not
  shorten those leaves (runs/r10_full_pass.rst); they need buffers of their
  own near their sinks.
- IR drop and V1.S.3: the grid feeds the M1 rails with one M1-to-M9 stack every
  10 um per net. Rails doubled on M2 with a stack every 5 um per net dropped
  15.0 mV against 54.8 mV on the same placement in the flow's vectorless
  analysis. This needs a new floorplan and a full route.
- Placed cells are about a third above the estimate (runs/lanes.rst gives the
  reasons for keeping two lanes).
- Three mutants survive the sign-off mutant run (doc/verification.rst).
  formal/survivors (`make -C formal/survivors survivors`, which fails until all
  three are settled) proves the checker issue-stage mutant equivalent at the
  engine's ports, leaves the engines_idle mutant undecided after 22 frames,
  and finds a port-visible case for the checker CFAR start mutant: a core reset
  in the first eight cycles of the checker's detection pass. That case is not
  in the testbench yet.
- make signoff was not timed as one command. Its parts took 2 h 34 min from
  synthesis to GDS on 12 threads, 11 min for the views, 28 min for the sign-off
  run and about 10 min for the project's own checks, about 3 h 25 min in all.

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
| `make route`, `make final` | continue the flow to the routed database and the GDS |
| `make views` | writes the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | rebuilds every stage and runs `signoff run signoff/lunella_rsp.toml` and the project's own checks |

The test command, which CI runs, is `make ci`: the reference model's tests
and vector check, `signoff run signoff/lunella_rsp.toml --only
lock,design,bench,mutants`, the flow through placement, `signoff run --early`
on the placed database, and scripts/check_floorplan.py, which holds the placed
database and the flow settings to the floorplan and scan targets.

Generated files are committed with their generators: tests/cases/ by
model/make_cases.py, and runs/layout.png by scripts/layout_image.tcl.
