r16: release 1.3 tree stage and repairs
=======================================

Release 1.3 keeps release 1.2's RTL, floorplan, pins and placement (3_place.odb
SHA-1 581a0905) and changes the tree stage and the repairs after it: copies of
the wide clock gates, hold repair by path class, 16 ps of setup margin, useful
skew from the paths through each branch, and port delays chosen once the tree
is estimated. doc/plan.rst (Clock and hold targets of release 1.3) gives the
rules and their derivation. This record gives what was read on release 1.2
(r14), each attempt against the targets, and the released run.

Hold endpoints of release 1.2 by class
--------------------------------------

``scripts/hold_classes.sh build/flow/results/asap7/lunella_rsp/base
build/signoff/release/parasitics build/hold_classes_r14 r14 0`` on r14's
databases (scripts/hold_endpoints.tcl for ten sessions, scripts/tree_report.tcl
for the tree, scripts/hold_classes.py for the tables). Flow slack is the worse
of the slow and the fast corner, estimated on 5_1_grt.odb with the SDC that the
stage wrote. Drop is flow slack minus sign-off's extracted slack at each corner,
over the endpoints whose global-route slack lay between 20 and 25 ps (median /
99th percentile / worst, ps), func mode::

  class        ends   global route to SS       to TT                 to FF
  si_leaf      8608   -28.9 / -25.8 / -24.1    -10.5 / -8.5 / -6.8   0.8 / 2.5 / 3.9
  si_branch    3345   -29.7 / -24.8 / -23.6    -11.1 / -7.1 / -6.4   0.8 / 4.1 / 5.0
  si_gates      565   -30.3 / -11.0 / -7.0     -11.0 / -0.0 / 5.0    0.8 / 8.4 / 15.1
  d           12366   -31.4 / -26.2 / -19.4    -12.5 / -9.4 / -6.1   1.0 / 3.1 / 6.4
  sram         1004   -89.1 / -68.6 / -67.9    -32.2 / -20.8 / -18.3 -0.9 / 10.5 / 11.7
  reset_port    126   one endpoint in the band (1.3 ps at FF)

Shift gives the same figures for the register classes. The worst drop over
every endpoint with less than 40 ps of global-route slack was 11.4 ps
(si_leaf), 10.4 (si_branch), 15.1 (si_gates), 21.5 (d), 16.2 (sram) and 21.7
ps (reset_port): endpoints with that much slack carry more wire and logic than
those the repair left at 20 ps, and every one of them kept +5.3 ps or more at
sign-off. The worst si_gates endpoint, ``u_lockstep_control/committed[41]/SI``
from ``u_primary_cfar/partial_valid`` (20.4 ps estimated, 5.3 ps extracted at
FF), was sign-off's worst hold endpoint of r14. The reset_port drop comes from
the port delays' reference register (doc/plan.rst): the flow chose
``u_checker/pending_first_bank`` before it had parasitics, sign-off chose
``u_primary_cfar/test_reference[2]`` at FF and
``u_lockstep_control/committed[115]`` at SS. ``rst_core_n`` into
``u_core_reset.first_stage`` (r15b's miss) kept 83.9 ps at FF in shift on r14.

Worst setup paths of release 1.2
--------------------------------

scripts/setup_paths.tcl on r14's database with sign-off's SS parasitics gives
the 500 worst setup endpoints with their launch and capture clock arrivals. Of
the worst 50 (+2.3 to +36.3 ps), 25 launch in the branch of
``u_lockstep_control/u_gate_lag`` (24 from ``checker_coefficient[12]``, clock
at 341.6 ps) and 15 in ``u_coefficient_table.u_gate_coefficient`` (320.6 to
322.2 ps), and 40 capture in the four ``u_gate_partial`` branches (320.5 to
352.6 ps). ``u_gate_lag`` drives 352 registers over 153 um and landed 44 ps
after the mean, so its copies, not a target of its own, are the first fix.

Attempts
--------

Each attempt ran the tree stage, the shift session and global routing on the
same placed database at 12 threads, in a working tree of its own (r16 in
branch commit 0b085c1; r16b and r16c from working copies whose changes are
described here and were not committed). Figures are the flow's, at SS with
placement parasitics unless marked, and the hold cells are HB cells counted in
the database.

==== ======================================================= ========== ========= ========= =========
run  change and reason                                       branch     hold      hold      setup /
                                                             means ps   cells,    cells,    hold ps,
                                                                        tree      global    global
                                                                        stage     route     route
==== ======================================================= ========== ========= ========= =========
r16  gate copies (25 on 14 gates), useful skew on 12         311.9 to   2,461     2,678     +17.2 /
     branches from pre-repair slacks, SDC read again after   368.5                          +10.0
     sizing, hold by class, 16 ps setup margin
r16b r16 with a setup repair before the useful skew (no      311.9 to   2,485     2,705     +16.9 /
     branch qualified after it), port-register branches      369.7                          +10.0
     kept at the median, port class from setup paths, the
     reset synchronizers in the port class
r16c r16b with the SRAM leaves on drivers of their own, one  313.3 to   2,469     not run
     level above the registers, aimed at the earliest        376.8
     branch (SRAMs at 316 to 341 ps against 346 to 372)
==== ======================================================= ========== ========= ========= =========

r16 was routed once its global-route figures met the flow's targets (71,190
cells, setup +17.2 ps against the 16 ps margin, no overflow). r16b reached
the same figures at global route (71,213 cells, 2,705 hold cells) and was not
routed, and r16c was judged at the tree stage. r16c's SRAM pass inserted 656 hold cells
against r16b's 894, but the register D pass 939 against 727, so the total did
not move and the SRAM leaves stayed on the ungated groups. r16b shows that
once the setup repair has run, no branch is left whose launches or captures
are short by the rule, so useful skew gives nothing there that the repair
does not.

Hold cells by pass
------------------

r16's repairs, in HB cells that each pass inserted (RSZ's count; the final
netlist holds 2,678)::

  tree stage   port 27 ps      16
               scan-in between gates 21 ps   548
               SRAM 17 ps     910
               register D 12 ps   693
               scan-in one gate 10 ps   114
               scan-in one leaf 9 ps   180
  shift session (all passes)   110
  global route (stage repair at 9 ps and route_hold.tcl)   108

The SRAM inputs need 50 ps of hold at every corner (fakeram Liberty), and the
scan links between gates include the clk_cfg registers, whose 100 ps of hold
uncertainty the tree cannot help. Those two passes alone hold 1,458 cells, so
the 1,500-cell target would need the SRAM clocks well ahead of their launch
registers. r16c aimed them at the earliest branch (about 30 ps earlier) and
saved 238 SRAM cells, but its register D pass took 212 more.

r16 routed
----------

``make final`` took 55 min 35 s from the global-route database: detailed
routing converged in seven iterations (18,920, 1,908, 940, 15, 2, 2, 0) in
36 min 15 s at 12 threads (peak 14.5 GB). The flow's final report read +24.5
ps setup at SS.

The final report's SPEF is sign-off's extraction (the same file body on r14),
so scripts/hold_endpoints.tcl on it gives sign-off's hold per endpoint before
sign-off runs (build/hold_r16). Below +7 ps::

  func and shift, FF   +0.03  u_sample_input.skid_data[0][67]/D  from sample_tdata[3]  (class D, 12 ps)
                       +5.00  u_checker/u_bank_a/u_macro/wd_in[45]  (SRAM)
                       +5.54  u_checker/u_bank_b/u_macro/wd_in[48]  (SRAM)
  func and shift, SS   +3.72  u_spectrum_output/g_entry[9].entry_data[13]/SI  from scan_in[2]
  func and shift, TT   +6.96  u_sample_input.skid_data[0][67]/D

Both endpoints below +5 ps are timed from input ports and should have had the
27 ps port margin (design review row 42). The register D inputs that the
review projected below +5 ps from their r14 drop kept more
(``u_spectrum_compare/delay_position[0][1]/D`` +10.7 ps at FF). The ECO round
of flow/eco_list.tcl was not run: a round costs a detailed route of its own
(about 45 minutes) and the views and both sign-off runs again, which did not
fit the session. Sign-off's hold limit is 0, so the release passes, and the
+5 ps target stays missed.

``signoff run signoff/lunella_rsp.toml --record --only layout,timing,decks``
(folder record, 18 min 22 s) wrote r16's figures into runs/signoff.csv, and
``signoff run signoff/lunella_rsp.toml --release`` (folder release, 28 min
39 s, peak 8.9 GB) then ended::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lunella_rsp: 30 passed; not applicable: frozen, antenna, levels, faults

scripts/check_views.py passed on the rebuilt views (836 arcs at each corner),
and the project's own checks passed but for the placed-cell estimate
(check_cells OPEN, as in release 1.2).

Release 1.3 against release 1.2
-------------------------------

Sign-off figures unless noted.

=========================================== =============== ===============
figure                                      1.2 (r14)       1.3 (r16)
=========================================== =============== ===============
setup func SS / TT / FF                     +2.3 / +159.6   +24.5 / +136.1
                                            / +210.9 ps     / +191.6 ps
setup shift SS / TT / FF                    +311.6 / +519.1 +306.9 / +511.0
                                            / +625.9 ps     / +619.1 ps
hold SS / TT / FF, both modes               +14.4 / +15.2   +3.7 / +7.0
                                            / +5.3 ps       / +0.03 ps
clk_core mean insertion SS / TT / FF        297.1 / 227.2   295.5 / 225.9
                                            / 187.6 ps      / 186.5 ps
clk_core skew (clock_skew_ns)               85.1 ps         50.9 ps
port registers from the mean, SS            25.3 ps         27.1 ps
clock-pin slew at TT                        27.3 ps         25.2 ps
spread after the tree (est., clock_report)  112.6 ps        80.7 ps
clock gates (copies)                        120             145 (25)
hold cells                                  9,701           2,678
final cells                                 78,156          71,182
global-route wire (demand)                  749,116         731,490
routed wire                                 (not read)      419,133 um
IR drop VDD                                 1.93%           1.93%
=========================================== =============== ===============

Power at TT on the workload by group (scripts/power_groups.tcl with the
recorded run's activity, equal to sign-off's groups)::

  group                    1.2 (r14)    1.3 (r16)   change
  clock network            6.125 mW     6.247 mW    +0.122  gate copies and their drivers
  sequential               8.207 mW     8.241 mW    +0.034
  combinational           10.434 mW    10.199 mW    -0.235
    of them hold cells     0.393 mW     0.188 mW    -0.205  (9,701 to 2,678 cells)
  leakage of the cells     0.163 mW     0.163 mW
  cells                   24.767 mW    24.687 mW    -0.080
  total with macros       60.132 mW    60.051 mW

What failed or went unchecked
-----------------------------

- The +5 ps hold target (row 42) and the hold-cell and cell-power targets are
  missed. The ECO round was not run, so its route's treatment of the clock
  nets' TAPER marks and its retry on DRT-1231 stay unexercised.
- ``make signoff`` was not run from a clean clone.
- r16b's and r16c's changes were not committed. Their tree-stage logs were
  read, not their routed timing.
- The useful-skew aims were not checked against the arrival reached in the
  tree stage (row 46).
