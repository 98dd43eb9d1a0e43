r13: ECO on the routed database of release 1.0 (fault port buffer)
==================================================================

Release 1.1 is one ECO round on the routed database of the base flow
(build/flow/results/asap7/lunella_rsp/base/6_final.odb, the database of run r12
and of release 1.0). ``make final`` rebuilt it for this run from the committed
files in 3 h 18 min 48 s at 12 threads (peak 30.4 GB), with the SHA-1 of r12's
placed and clock-tree databases (3_place.odb 581a0905, 4_1_cts.odb 02810839,
4_cts.odb 3b79e8f6) and the same route (8 iterations, 19,481 violations after
the first, 0 after the last, 2 h 01 min 52 s). The RTL and every stage ahead
of the ECO are unchanged.

The edit is a BUFx4_ASAP7_75t_R driving ``fault`` from the core edge beside
its west-edge pin. Before it, the port buffer ``output272`` (BUFx2, LVT) sat at
x = 97 um and drove 23.1 fF, 18 fF of it port wire, which the Liberty model
lumps onto the driver. The port's slew at SS was 195.5 ps, and the path had
116.3 ps of slack against the 510 ps output budget::

     Cap   Slew  Delay   Time   Description
    23.1  156.3   74.0  631.6 ^ output272/Y (BUFx2_ASAP7_75t_L)
          195.5   43.2  674.8 ^ fault (out)
                        116.3   slack (MET)

The new buffer sees the 5 fF port load of the constraints and about 1 um of
wire, and the long wire now lies ahead of it, inside the model's internal
delay. BUFx4 in RVT was chosen because the path has over 100 ps to spare, so
leakage counts more than speed, and a x4 output keeps the edge at the pin
short for the SoC wire that the 5 fF stands for. Its input adds about 0.6 fF
to the 23 fF that ``output272`` already drives.

Why the kept wiring did not route incrementally
-----------------------------------------------

The route stage and the ECO session were compared item by item:

============================== =================================== ===================================
item                           route stage (5_2_route)             ECO session (flow/eco.tcl)
============================== =================================== ===================================
database read                  5_1_grt.odb, no wires, no fill      base 6_final.odb, routed, fill
                                                                   removed by remove_fillers
routing layers                 signal M2-M7, clock M4-M7           the same, stored in the database
                               (platform fastroute.tcl)            (the block reads 2-7 and 4-7)
global-route adjustments       M2 0.50, M3 0.40, M4-M7 0.20        none in release 1.0; now the same
                               (flow/pre_route.tcl)                three lines
detailed_route arguments       -droute_end_iter 64 -verbose 1      -droute_end_iter 64 -verbose 1
                               -drc_report_iter_step 5             (-drc_report_iter_step 1 now)
via-in-pin layers, process     none set                            none set
node, seed, repair_pdn_vias
parasitics before the route    none                                extract_parasitics in release 1.0;
                                                                   now the final report's SPEF
non-default rules (259 nets)   applied while routing               read back with the wires; now off
                                                                   during the route
============================== =================================== ===================================

Extraction before the route is the difference that makes the markers.
scripts/route_probe.tcl reads the unedited database as the ECO session does
and runs the router's own check (``drt::check_drc``) on five 60 x 60 um
windows, at 6 threads:

============================= ================ ================
window (um)                   with extraction  without
============================= ================ ================
0 20 60 80 (west edge)        56,761           146
85 30 145 90 (centre)         60,975           83
170 90 230 150 (north-east)   not run          25
20 90 80 150 (north-west)     not run          34
150 0 210 60 (south-east)     not run          48
============================= ================ ================

With extraction the windows hold thousands of shorts, rect-only, min-area and
spacing markers on every layer (the report stops at 10,000 of each type), the
same density as the 712,636 violations that release 1.0's round counted in
its first iteration on r10 (runs/eco_demo.rst). The same database read in the same session
shows them only after ``extract_parasitics`` has run, so extraction changes
the wiring as the router reads it from the session's database. The database
files on disk are not affected, because the final report and the ECO round
write their databases before they extract. Without extraction the windows still hold 25 to 146
markers, none larger than 32 nm: end-of-line keep-out, metal and corner spacing on
M2 and M3 and a few on M1, M4 and M5, on nets that the route stage counted
clean. The check on ORFS's own gcd design, routed on this machine with the
stock flow and read back the same way, also finds such markers (5 over the
die, 0 in four quarter-die windows), while its route stage counted 0. The kit's
DRC deck in sign-off judged 0 markers on r12, so they are taken as a
difference between the stand-alone check and the route stage's own count. The
check therefore does not reach 0 on the kept wiring, and that requirement is
not met.

Three attempts
--------------

1. No extraction before the route. The session reads the SPEF that the final
   report wrote for its input (round 1) or the round before (later rounds),
   and extracts only after writing its database. On gcd a reroute of one net
   went from 5,679 violations in the first iteration and a DRT-0206
   connectivity error (51 nets with pins not visited) to 0 violations in one
   iteration. On r12 the markers per window fell from about 60,000 to 25 to
   146.
2. Non-default rules off during the route. The clock tree's rule (double
   spacing, default widths) is read back with the wires of 259 nets, and the
   tapered vias at their pins then count as spacing violations. On gcd a
   route with no edit counted 4 M1 spacing markers on the clock root and
   rewired 6 nets; with the rules off it counted 0 and changed no shape (the
   two clock nets lose only their TAPER marks). The rules go back on the nets
   after the route.
3. Nets that the first iteration rips up. On r12 the first try of the round
   (attempts 1 and 2 in place, 12 threads) counted 26 violations at 30% and 34
   at 80% of the first iteration, away from the edit, and stopped at 95%
   with DRT-1231: the SE pin of
   ``u_detection_output/g_entry[13].entry_data[55]`` had no access point in
   this session's pin access after the router had ripped up its scan-enable
   net ``net12301`` (19 min 37 s, peak 31.8 GB). That net's wire is now removed
   as well (``reroute_nets`` in flow/eco_list.tcl), and flow/eco.tcl removes
   the wire of any further net that DRT-1231 names and routes again.

With all three in place the second try of the round routed clean, and the
buffer went in routed incrementally, with the kept wiring read as the route
stage left it. From flow/logs/asap7/lunella_rsp/eco/6_eco_1.log::

  eco: eco1_buffer_112630 (BUFx4_ASAP7_75t_R) drives port fault at (1.08, 50.844) um
  eco: 1 cells added, 0 resized, 0 moved, 3 nets to route again
  eco: non-default rule off 259 routed nets for the route
  [INFO DRT-0199]   Number of violations = 60.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 04:29:09, elapsed time = 00:25:44, memory = 28103.24 (MB), peak = 30939.47 (MB)
  eco: round 1 took 37 min, peak memory 30.2 GB

The first iteration visits the whole die, so it costs as much as in the route
stage (13 min 26 s here, with 5 min 47 s of pin access before it), however
small the change. The router rewired no net but the three that the round
names: the routed DEF of the base flow and that of the ECO differ in the
wiring of ``fault``, ``eco1_net_112629`` and ``net12301`` alone once the
TAPER marks are set aside. The 256 other nets whose text differs are clock
nets whose non-default rule was off during the route, and they differ only in
those marks, so their shapes, widths and vias are those of release 1.0.

Round with no edit
------------------

The round with no edit was not run on r12. A detailed route of the whole die
takes about 31 GB, so it could not run beside the ECO round or the sign-off
run, and the session's time went to the edit. Its result on r12 is therefore
not shown. The first iteration of the ECO round, which checks every region of
the kept wiring, counted 60 violations and rewired no net outside the three
named. On gcd the round with no edit, run with attempts 1 and 2 in place,
ended after one iteration with 0 violations and no shape changed.

ECO figures
-----------

``make eco`` took 48 min 26 s at 12 threads with a peak of 31.7 GB: the ECO
round (37 min, of which 25 min 44 s detailed route), the final report (about
8 min) and the GDS merge. Its first try, which stopped with DRT-1231, took
19 min 37 s (peak 31.8 GB). ``make views`` on the ECO took 21 min 44 s.

================================ ===================== =====================
figure                           release 1.0 (r12)     release 1.1 (r13)
================================ ===================== =====================
cells added, removed, resized,   \-                    1, 0, 0, 0
moved (sign-off frozen)
nets rerouted (sign-off frozen)  \-                    259 (3 with new
                                                       shapes, 256 with new
                                                       TAPER marks only)
route violations, iterations     0, 8                  0, 3
wire length, vias                423,992 um, 721,287   423,999 um, 721,316
``fault`` driver, load at SS     BUFx2 LVT at 97 um,   BUFx4 RVT at the pin,
                                 23.1 fF               5.4 fF
``fault`` slew at the pin, SS    195.5 ps              35.1 ps
``fault`` setup slack, SS        116.3 ps              43.9 ps
round's worst setup, hold        15.56, 2.79 ps        15.56, 2.80 ps
(slow and fast loaded)
================================ ===================== =====================

The slack of ``fault`` falls by 72 ps because the 18 fF wire is now driven
into the buffer's input with a slow edge. It stays inside the 510 ps budget.

Sign-off
--------

``make signoff`` then ran in the same build folder (43 min 55 s), where the
flow, the ECO and the views were up to date, so it ran sign-off with the release bars,
``make check-views`` and the project's own checks. From its log::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      10 of 10 items passed, 1 s
  PASS  frozen       8 of 8 items passed, 503 s
  PASS  slack        36 of 36 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS lunella_rsp: 31 passed; not applicable: antenna, levels, faults

Every other check (placement, design, size, structure, grid, parasitics,
electrical, bench, macros, corners, coverage, crossings, equiv, lvs,
exceptions, constrained, clocks, sdc, power, ir, routing, gatesim, drc,
mutants, rtl, goals) passed as well. ``frozen`` found no change to ports,
netlist, clock tree, placement, pins, pin order or outline beyond the two
excepted names (the buffer and its net), with ``cells_added`` 1 and
``nets_rerouted`` 259. Its own DEF files of the two databases differ in the
shapes of 3 nets, and the other 256 differ only in TAPER marks.

================================ ===================== =====================
sign-off figure                  release 1.0 (r12)     release 1.1 (r13)
================================ ===================== =====================
setup, func SS / TT / FF         +15.6 / +166.1 /      +15.6 / +149.8 /
                                 +225.9 ps             +207.9 ps
setup, shift SS / TT / FF        +325.0 / +532.1 /     +324.8 / +532.0 /
                                 +647.8 ps             +647.7 ps
hold, both modes, SS / TT / FF   +16.7 / +10.5 /       +16.6 / +10.5 /
                                 +2.8 ps               +2.8 ps
clock slew TT, skew              30.5 ps, 118 ps       30.5 ps, 118 ps
IR drop VDD                      1.93% (13.5 mV)       1.93% (13.5 mV)
power at TT                      61.63 mW              61.63 mW
wire length, vias                423,993 um            423,999 um, 721,316
final cells                      74,550                74,551
================================ ===================== =====================

The worst func setup path at TT and FF is now ``fault``, whose slack fell as
described above. The mean clock arrival moved by 0.09 ps at SS, since the
clock nets' SPEF changed with their TAPER marks, and that changed every port
delay of the delivered SDC files by as much. Those files and the Liberty
views were committed again (commit 1faf245), and ``rebuilt`` passed on them.

scripts/check_views.py passed on the new views with 0 differences: 836 arcs at
each corner, setup and hold within 0.01 ps, every clock-to-output within
2.6 ps, and the LEF and SDC files as before. ``--show fault`` prints the port's
arcs:

====== ============================ ============================
corner release 1.0, flat - model    release 1.1, flat - model
====== ============================ ============================
SS     +6.1 to +6.6 ps              +0.35 ps (688.36 ps flat)
TT     +7.1 to +7.3 ps              +0.34 to +0.35 ps
FF     +7.9 to +8.2 ps              +0.36 to +0.37 ps
====== ============================ ============================

The project's own checks in the same ``make signoff`` read the ECO's final
netlist and database: fourstate PASS on the RTL and on the netlist (no
unknown control output after reset), scan_shift PASS (8 chains of 1,565 to
1,566 flops, one lockup latch, 0 bit errors in 1,630 shift cycles),
check_floorplan with no miss, check_cells OPEN on the placed-cell estimate
alone (66,214 placed, SLVT 12.8% of the 74,501 final logic cells), and
clock_report PASS (port registers within 39.1 ps of the mean arrival at SS against 47 ps, clock slew 35.0 ps at SS and 30.5 ps at TT).

Not run or not met
------------------

- The router's stand-alone check does not find 0 markers on the unedited
  database: 25 to 146 per window remain without extraction. Their cause in
  the tool was not found.
- The round with no edit was not run on r12 (see above).
- The retry on DRT-1231 in flow/eco.tcl was not seen to run: the second try
  needed none, since ``net12301`` was listed beforehand, and its error paths
  (no pin named in the log, a pin of a rerouted net, more than five
  retries) were not exercised. Nor were the checks of the ``buffer_port``
  step (a port that is not an output) and of a missing SPEF file.
- ``nets_rerouted`` counts 256 clock nets whose TAPER marks the route
  rewrote. Their shapes were compared only through the DEF text with the
  marks removed.
- Sign-off was not repeated with ``--record``, so runs/signoff.csv still
  holds r12's figures.
- ``make signoff`` was not timed from a clean clone. ``make final`` (3 h
  18 min 48 s), ``make eco`` (48 min 26 s), ``make views`` (21 min 44 s) and
  ``make signoff`` (43 min 55 s, peak 9.9 GB), 5 h 12 min 53 s in all, were timed one after the other in this
  checkout's build folder, at 12 threads.
