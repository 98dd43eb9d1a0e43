r14: release 1.2 clock tree
===========================

Release 1.2 replaces the stock tree builder with flow/clock_tree.tcl on release
1.1's placement (3_place.odb SHA-1 581a0905, unchanged) and folds the ``fault``
port buffer of release 1.1 into the tree stage. This record reads release
1.1's tree, gives each tree attempt against the targets of doc/plan.rst, and
compares the released database with release 1.1.

Release 1.1's tree
------------------

scripts/tree_report.tcl walks every clock net of a placed database and writes
each sink with its level, gate, driver and arrival, and each tree cell with
its level. scripts/tree_tables.py tabulates them, and scripts/tree_picture.py
draws runs/r12_tree.png. On r12's 4_cts.odb (placement parasitics, M5 clock
wires, latest arrival)::

  branch                           sinks  levels  buffers  SS insertion (ps)      FF insertion (ps)
  clk_core, whole tree             12460  6-13    6-13     281.1 / 421.3 / 473.4  167.4 / 248.6 / 288.4
  clk_core, ungated registers        528  13      13       425.9 / 436.7 / 461.3  254.0 / 260.4 / 278.1
  clk_core, SRAM clock pins           10  6-13    6-13     281.1 / 372.2 / 473.4  167.4 / 224.3 / 288.4
  u_checker_cfar/u_line_gate.u_icg   441  10      9        386.5 / 388.9 / 390.3  227.5 / 229.4 / 230.8
  u_primary_cfar/u_line_gate.u_icg   441  11      10       423.2 / 426.6 / 430.1  245.3 / 247.6 / 250.3
  u_spectrum_output/g_entry[9]...     67  12      11       462.8 / 464.3 / 466.3  270.8 / 272.0 / 273.9
  clk_cfg, whole tree                 82  5       4-5      140.6 / 142.6 / 144.6   82.0 /  82.7 /  84.1

The builder put the 119 clk_core gates on a tree of their own, clustered up to
four gates within 176 um under one buffer, and the 528 ungated registers on a
second tree. It then padded the branches against each other with 73 delay
buffers. The gates' clock pins therefore sit 6 to 11 levels below the pin and
arrive between 226 and 390 ps at SS, a spread of 164 ps before any register.
Below the gates the depth follows the group's size (two levels for 81 sinks,
three for 441), and the ungated registers sit behind six delay buffers at
level 13. Three SRAM pins hung on copies of ungated leaves 89 to 95 um away and
arrive at 448 to 473 ps, against 281 to 358 ps for the other seven. The
network held 3,025 cells, 1,026 of them dummy-load inverters, and drew
7.70 mW of the 26.26 mW in cells at TT on the workload (scripts/power_groups.tcl
on r12, equal to sign-off's figures within 0.01%).

Of the 4,807 pins that a hold cell drives, 2,458 are scan-in pins and 1,912 are
inputs of logic cells, not registers. The 2,852 register inputs that can be
traced to a launch register divide as follows (worst hold path at FF)::

  launch kind       capture kind      endpoints
  gated, same ICG   gated, same ICG   2226
  gated, other ICG  gated, other ICG   260
  gated             sram               174
  ungated           ungated            121
  port              gated               62

So most hold cells sit on scan links and short paths inside one gate's
branch. Within one branch the registers spread by up to 58 ps
(``u_checker/u_gate_queue.u_icg``, 358.8 to 417.1 ps) and 53 ps
(``u_primary/u_lane1/u_gate_partial.u_icg``), where leaf copies sit far from
the leaf they were split from.

Structure
---------

doc/plan.rst (Clock gating and the clock tree) gives the structure. Every
register and SRAM clock pin sits eight cells below its pin: root, trunk, two
levels of four, gate (or a BUFx4 standing in for it), driver, branch and leaf.
The tree script finds the gates, registers and SRAM pins by query, builds the
levels by halving their placement, and sizes each driver to the median branch
arrival. runs/r14_tree.png is the released tree.

Attempts
--------

Each attempt ran the tree stage on the same placed database at 12 threads (a1,
a2, r14) or 2 threads (a4, a5). Spread and mean are scripts/tree_report.tcl at
SS after the stage's repair. a1, a2, a4 and a5 ran in scratch folders from
working copies of the script; their changes are described here and were not
committed.

=== ================================================== ========= ======= ========== ========
run change and reason                                  spread ps mean ps hold cells setup ps
=== ================================================== ========= ======= ========== ========
a1  first structure: root, trunk, two levels, gate,    207       379     (55)       -2.0
    leaf; gate sizes ICGx1 to ICGx5 set to the median
a2  branch level below each gate (a1's gates drove     160       395     (43)       +3.3
    up to 40 leaves and took 24 to 180 ps); root
    drives level 1 directly
r14 a driver beside each gate, gate moved to its       113       352     4,697      +1.3
    branches' centre (a2's gates took 24 to 124 ps);
    trunk back (a2's root took 112 to 149 ps);
    drivers sized in place of gates; hold margin 20 ps
a4  review fixes: gates left by their enable logic,    192       404     (813)      -0.3
    BUFx6f leaves and branches, each SRAM on its own
    stand-in, leaves sized to their branch,
    register-weighted target
a5  a4 with leaves drawn along the scan chains         188       403     (8,536)    -46.6
=== ================================================== ========= ======= ========== ========

The hold-cell column gives the count that the repair after the tree reports.
Those in parentheses come from a repair that stopped early with RSZ-0064 (a
hold miss it could not repair within margin), so they do not compare with
r14's, and the databases hold more HB cells than the messages count (r14:
9,543 after the tree stage, see Hold cells). a1 and a2 ran with the 15 ps margin of release 1.1. r14 is the first
attempt of the committed script (commit cc10346) and the only one routed.

r14 by level (SS, cell plus wire delay from one level's input to the next)::

  level                  ps (min / mean / max)
  root to trunk          59
  trunk to level 1       62 / 63 / 65
  level 1 to level 2     42 / 47 / 55
  level 2 to gate        33 / 42 / 54
  gate (ICGx1)           22 / 36 / 74
  driver                 21 / 33 / 61
  branch                 24 / 34 / 45
  leaf                   23 / 32 / 42
  register clock pins    315 / 352 / 428

The latest branches are those of the widest gates: ``u_primary/u_gate_beat``
(75 registers over 97 um, 411 to 428 ps) and ``u_checker/u_gate_queue`` (270
registers over 179 um, 378 to 404 ps). One driver cannot bring a branch net of
that span to the median, which the review found as well. The earliest are the
small synthesized gates of 2 to 6 registers (315 to 317 ps), for which the
slowest driver size is still 25 ps early.

a4 showed that a gate left by its enable logic drives its driver through up to
100 um of wire, and the gate stage then took 29 to 130 ps (r14: 22 to 74 ps),
so the gate belongs beside its driver and the enable path is repaired instead.
Sized leaves came out mostly BUFx2 to BUFx5 and slower (mean 41 against 32 ps).
a5 formed leaves along the scan chains so that a shift link would join two
registers of one leaf. The repair after the tree still found 10,652 hold
endpoints (r14: 10,775), so leaf membership is not what sets them.

Hold cells
----------

The repair after r14's tree found 10,775 endpoints below the 20 ps margin and
reported 4,697 hold buffers, the shift session 369 and global routing 160, but
the databases hold more delay cells than those messages count: 9,543 HB cells
after the tree stage and 9,701 in the final netlist (release 1.1: 4,777). Of
the 10,913 pins that a hold cell drives after the tree, 8,255 are scan-in
pins. At FF a scan link between two registers of one leaf keeps about 7.5 ps
above a 20 ps margin with no skew (SDFHx1 clock-to-output 42 ps, scan-in hold
6.5 ps, 8 ps uncertainty), and 5% OCV on the clock paths that the two
registers do not share takes about 7 ps from a link between leaves of one
branch and 13 ps from one between gates. Nearly every scan link therefore sits
within the margin, whatever the spread, and the 1,500-cell target cannot be
reached by the tree at this margin. The margin of 20 ps against release 1.1's
15 ps doubled the cells and gave 2.5 ps of sign-off hold at FF (+5.29 against
+2.8 ps). A margin for scan links of their own would serve better: their
estimate and extraction differ little, since both registers sit on one short
leaf net (on r14, FF hold slack of scan-in pins read 0.9 ps less extracted
than estimated at the median and 3.2 ps less at the first percentile).

Global route
------------

No overflow (M2 at 40.3% of its derated resource, 18.3% overall, 557,320 um).
The repair at global route ended at -0.22 ps setup at SS and +20 ps hold (the
flow's own timing), with 160 hold cells, so detailed routing started.

r14 routed
----------

Detailed routing converged in seven iterations (18,688, 1,862, 1,096, 18, 2,
2, 0) in 44 min 44 s at 12 threads (peak 15.0 GB), and ``make final`` took
56 min 44 s from the global-route database. The flow's final report read
+2.28 ps setup at SS. ``signoff run --only slack,clocks`` on r14's database
(folder timing14) passed both checks::

  setup_slack_func_SS_ns 0.002277    hold_slack_func_FF_ns 0.005286
  clock_arrival_clk_core_func_SS_ns 0.29714    clock_skew_ns 0.085092
  port_skew_ns 0.025263    clock_slew_ps 27.278

The worst setup path launches in ``u_lockstep_control/u_gate_lag`` (one of the
late branches, clock at 341.6 ps) and captures in ``u_checker/u_lane0``: the
tree took 13 ps from it that release 1.1's tree had given. Setup stayed
positive but fell from release 1.1's +15.6 ps, against the target of no
margin given away. The final netlist has 78,156 cells with 9,701 hold cells,
against 74,551 in release 1.1.

Release run
-----------

``signoff run signoff/lunella_rsp.toml --record --only layout,timing,decks``
(folder record, 16 min 21 s) wrote r14's figures into runs/signoff.csv, and
``signoff run signoff/lunella_rsp.toml --release`` (folder release, 24 min
08 s, peak 9.5 GB) then ended::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lunella_rsp: 30 passed; not applicable: frozen, antenna, levels, faults

scripts/check_views.py on the rebuilt views (the command of ``make
check-views``) passed on 836 arcs at each corner, and the project's own checks
passed but for the placed-cell estimate (check_cells OPEN, as in release 1.1).

r15 and r15b
------------

r15 (commit e0cd661) gave each group of at most three branches within 40 um a
driver of its own, so that the wide gates of row 29 of doc/design_review.rst
would not drive all their branches over one net, and aimed the driver sizes at
the register-weighted mean, and both repairs kept 16 ps of setup margin. The
gates of wide groups then drove their drivers over up to 150 um with an ICGx1,
branch means reached 690 ps before sizing, and the repair after the tree began
at -189 ps setup and -255 ps hold. The stage was stopped. r15b (commit
4409f99) keeps one driver a gate as in r14 with the mean target and the 16 ps
setup margin. Its tree is r14's (315 to 428 ps at SS, clock_report 112.6 ps),
and global route ended at +13.15 ps setup.

a6 ran r15b's tree with a setup repair only and counted the register inputs
below the 20 ps hold margin with placement and with global-route parasitics
(func, SS and FF together)::

  parasitics     pins  below 0   5 ps   10 ps   15 ps   20 ps
  placement      D         198    346     601     971    1510
  placement      SI        131    174     369    1780    8252
  global route   D         207    394     627     999    1514
  global route   SI        136    189     410    1664    7936

So the global-route estimate needs as many hold cells as placement's, and the
count is set by the margin on the scan links, not by the stage at which the
repair runs. Most scan links sit between 15 and 20 ps, so the 20 ps margin
takes about 6,300 more of them than 15 ps would. Extraction took 0.9 ps from a
scan link's hold slack at the median and 3.2 ps at the first percentile
(r14, FF), so a margin of 8 ps on scan-in pins (the +5 ps target and 3.2 ps)
with 20 ps on every other input would leave about 1,900 endpoints to repair.
OpenROAD's repair takes one margin, so that needs a repair in two passes.

r15b routed
-----------

r15b routed in seven iterations (19,172, 1,899, 1,118, 14, 3, 3, 0, 45 min 32 s)
and its flow read +25.0 ps setup at SS, but sign-off's timing (folder record,
stopped after its timing checks) read hold of +1.7 ps at SS, +2.9 ps at TT and
+2.2 ps at FF in func, and -1.5 ps at FF in shift on ``rst_core_n`` into
``u_core_reset.first_stage``. The 16 ps setup margin had left the hold repair
after the tree short (RSZ-0064 after a fraction of the cells) and the repairs
after it did not make up the FF corner. Fixing that endpoint would have cost an
ECO round with its own detailed route and a second pair of sign-off runs, so
release 1.2 is r14, and the flow's scripts went back to cc10346.

Release 1.2 against release 1.1
-------------------------------

Sign-off figures unless noted.

=================================== =============== ===============
figure                              1.1 (r13)       1.2 (r14)
=================================== =============== ===============
setup func SS / TT / FF             +15.6 / +149.8  +2.3 / +159.6
                                    / +207.9 ps     / +210.9 ps
setup shift SS / TT / FF            +324.8 / +532.0 +311.6 / +519.1
                                    / +647.7 ps     / +625.9 ps
hold, both modes, SS / TT / FF      +16.6 / +10.5   +14.4 / +15.2
                                    / +2.8 ps       / +5.3 ps
clk_core mean insertion SS          364.4 ps        297.1 ps
clk_core skew SS                    117.9 ps        85.1 ps
port skew                           44.4 ps         25.3 ps
clock-pin slew TT                   30.5 ps         27.3 ps
spread after the tree SS (est.)     215.7 ps        112.6 ps
clock network cells                 3,025           1,693
hold cells (HB)                     4,777           9,701
final cells (sign-off)              74,551          78,156
cell power TT, workload              26.262 mW       24.767 mW
clock network power                 7.696 mW        6.125 mW
sequential power                    8.231 mW        8.207 mW
combinational power                 10.336 mW       10.434 mW
hold cells power (in the above)     0.272 mW        0.393 mW
cell leakage                        0.171 mW        0.163 mW
total power TT, workload            61.63 mW        60.13 mW
=================================== =============== ===============

Power
-----

scripts/power_groups.tcl reads each release's routed database and SPEF with
the activity of its own sign-off workload run, at TT, and gives the groups of
the table above (the sums equal sign-off's power figures). The cells draw
1.50 mW less. The tree gives 1.57 mW of it: 1,693 clock cells (buffers and
gates) in place of 3,025, of which 1,026 were dummy loads. The doubled hold
cells add 0.12 mW, and the flops and logic move by less than 0.1 mW with
their new activity. The cells' leakage is 0.16 mW in all, 0.11 mW of it in
SLVT logic, so no leakage or area recovery on cells with slack could bring the
cells to 24.5 mW, and none was run.

Not checked
-----------

- a1, a2, a4 and a5 were not taken to global route.
- The tree was balanced on placement parasitics only. It was not balanced
  again on global-route parasitics.
- ``make signoff`` was not run from a clean clone.
