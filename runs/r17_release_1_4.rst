r17: release 1.4, run control repair from synthesis
===================================================

Release 1.4 carries the run control repair of commit 44e1acd: setting
``run`` again before the slice has stopped now leaves the earlier run's work
as it would have been without the write (doc/plan.rst, Run control; design
review rows 48 to 52). The RTL change meant a new run from synthesis. The
flow, its settings and the tree stage are those of release 1.3, with one fix
in flow/hold_repair.tcl (commit 2c8f2e3): the port class now matches endpoint
names with their brackets unescaped (design review row 42). The base flow's
routed database then got two ECO rounds (flow/eco_list.tcl) for one slew miss
and the last hold misses, and the release is the ECO's database.

The testbench's workload run now works at the limits of the DMA model (the DMA
at 0.32 of the ready cycles, the spectrum sink dropping ready in isolated
single cycles at most one in ten), so the recorded power comes from that
activity.

Base flow
---------

``make final`` in this checkout at 12 threads, from synthesis, with the
content of commit 44e1acd. Stage times from the logs' dates:

==================================== ========== =============================
stage                                time       figures
==================================== ========== =============================
synthesis                            4 min      68,312 cells
floorplan, pins, macros, grid        4 min
placement                            13 min     66,138 cells, setup +19.3 ps
                                                (flow, SS)
tree stage                           5 min      setup +15.7 ps, 2,250 hold
                                                cells by RSZ's count
shift session                        5 min      191 hold cells
global route and its repairs         13 min     setup +16.8 ps, hold
                                                +10.0 ps, 82 hold cells, no
                                                overflow (17.7% of M2 to M7)
detailed route                       26 min     eight iterations (19,373,
                                                2,025, 1,224, 23, 8, 7, 7,
                                                0), peak 14.8 GB
fill, final report, GDS              9 min      setup +29.2 ps
==================================== ========== =============================

The tree stage copied 18 gates (27 copies) and moved 11 branches by useful
skew. With one name form the port class held 422 endpoints (release 1.3: 21
of 197). Its first pass at 27 ps stopped short (RSZ-0064, worst -27.7 ps on
``u_register_port.hold_write_data[0]/D`` from ``cfg_wdata``) while keeping
the 16 ps setup margin, and the pass again without setup margin closed it.
The first pass's cells stayed, so the final netlist holds 2,805 hold cells
against RSZ's count of 2,523.

Sign-off of the base flow
-------------------------

``signoff run signoff/lunella_rsp.toml --record --only layout,timing,decks``
on the base flow's database (folder record, variant base) failed two checks::

  FAIL  electrical   slew/func/SS: 2 pins over; worst _2346_/A 0.3466 ns (at most 0.32),
                     hold9812/Y 0.3447 ns (at most 0.32)
  FAIL  slack        hold/func/SS: -0.002973 ns (at least 0), scan_in[2] to
                     u_spectrum_output/g_entry[5].entry_data[19]$_DFF_P_/SI; 2 of 26237 endpoints miss

Setup read +29.1 ps at SS. Hold read +0.6 ps at TT and +0.1 ps at FF on the
same scan-in endpoint. ``hold9812`` is an HB4xp67 that the tree stage put on
the clk_cfg to clk_core path of ``u_register_port.hold_address[4]`` at
(61.8, 47.5) um, 57 um from its load ``_2346_`` (INVx1) at (119.0, 47.5) um.

ECO
---

flow/eco_list.tcl now holds two rounds in func at the slow and fast
corners, each from the parasitics of the database before it:

#. A BUFx2 at (90.4, 47.5) um ahead of ``_2346_/A``, halfway along the wire,
   then ``hold_repair 7 16`` (hold to 7 ps, keeping 16 ps of setup).
#. ``hold_repair 7 16`` on the first round's extraction.

``make eco`` (12 threads)::

  round 1: before   setup +28.57 ps, hold -3.60 ps (5 endpoints below 7 ps)
           edits    eco1_buffer_110564, 4 hold cells; 10 nets routed again
           route    4 violations, then 0
           after    setup +28.54 ps, hold +6.18 ps; 13 min, peak 16.4 GB
  round 2: before   setup +28.54 ps, hold +6.18 ps
           edits    none (the one endpoint below 7 ps,
                    u_spectrum_output/g_entry[9].entry_data[51]/SI from scan_in[4],
                    stayed at +6.18 ps)

The round's final report and GDS followed (``do-6_report do-gds`` of the eco
variant). ``make eco`` took 29 min in all, round 1 13 min with a peak of
16.4 GB.

Sign-off
--------

The configuration now judges the eco variant, with a ``[frozen]`` table
against the base database. ``signoff run signoff/lunella_rsp.toml --record
--only layout,timing,decks,frozen`` (folder record, 11 min) passed 17 checks
and wrote the figures into runs/signoff.csv. frozen read 5 cells added, none
removed, resized or moved, and 196 nets routed again. The worst hold is +8.3
ps at SS and +9.2 ps at TT on that scan-in endpoint, and +7.3 ps at FF on
``u_primary/u_lane0/halve_sum/D``. The worst slew at SS is 317.1 ps at
``_2342_/A``.

``make views`` (one OpenROAD session a corner) took about 14 min, and the
LEF, Liberty and SDC views went into views/ (commit 1dab6df).
``signoff run signoff/lunella_rsp.toml --release`` (folder release) then
ended::

  PASS  frozen       7 of 7 items passed, 268 s
  PASS  mutants      2 of 2 items passed, 1196 s
  PASS  rtl          6 of 6 items passed, 1238 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lunella_rsp: 31 passed; not applicable: antenna, levels, faults

It took 20 min 39 s. scripts/check_views.py passed on the rebuilt views (836
arcs at each corner, ``fault`` 0.22 to 0.23 ps later flat than its arc), and
the project's own checks passed but for the placed-cell estimate
(check_cells OPEN, as in release 1.3): four-state runs on the RTL and the
ECO's netlist, the shift through all eight chains (1,570 or 1,571 flops,
12,566 in all), the floorplan check and clock_report.

Clean clone
-----------

``make signoff`` in a clean clone of commit 95534e6, at 12 threads, took
2 h 9 min 11 s: the flow from synthesis, the ECO, the views, the release
sign-off run, check-views and the own checks. Its 3_place.odb, 6_final.odb
and ECO 6_final.odb have the SHA-1 of this checkout's (9dc0cc30, f72896f8,
94211635), and the release run ended::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lunella_rsp: 30 passed; not applicable: lock, antenna, levels, faults

lock is not applicable there, because that folder has no locked copy beside
it. check_views passed (0 differences) and the own checks gave the same
results as above. The two GDS files differ in 1,374 bytes, which were not examined, and sign-off's DRC and LVS checks passed on both.

Hold cells by pass
------------------

RSZ's counts for each pass::

  tree stage   port 27 ps                       2 (and the cells of the first
                                                  pass, which stopped short)
               scan-in between gates 21 ps    601
               SRAM 17 ps                     810
               register D 12 ps               553
               scan-in one gate 10 ps         103
               scan-in one leaf 9 ps          181
  shift session (all passes)                  191
  global route (stage repair and route_hold)   82
  ECO round 1                                   4

These add up to 2,527, and the final netlist holds 2,809. The port pass first
ran with the 16 ps setup margin, stopped at -27.7 ps with RSZ-0064 and
printed no count, and its cells stayed, so the 282 cells are taken to be
that pass's. Its worst endpoints were the clk_cfg registers behind
``cfg_wdata`` (``u_register_port.hold_write_data``), with 100 ps of hold
uncertainty.

Release 1.4 against release 1.3
-------------------------------

Sign-off figures unless noted. The power comes from the workload at the DMA
model's limits in 1.4 and from the easier workload in 1.3.

=========================================== =============== ===============
figure                                      1.3 (r16)       1.4 (r17, ECO)
=========================================== =============== ===============
setup func SS / TT / FF                     +24.5 / +136.1  +29.1 / +123.1
                                            / +191.6 ps     / +167.9 ps
hold SS / TT / FF, both modes               +3.7 / +7.0     +8.3 / +9.2
                                            / +0.03 ps      / +7.3 ps
clk_core mean insertion SS / TT / FF        295.5 / 225.9   295.8 / 225.8
                                            / 186.5 ps      / 186.3 ps
clk_core skew (clock_skew_ns)               50.9 ps         43.1 ps
port registers from the mean, SS            27.1 ps         16.3 ps
clock-pin slew at TT                        25.2 ps         30.6 ps
spread after the tree (est., clock_report)  80.7 ps         66.5 ps
clock gates (copies)                        145 (25)        147 (27)
hold cells                                  2,678           2,809
final cells                                 71,182          71,241
routed wire                                 419,133 um      417,132 um
IR drop VDD                                 1.93%           1.93%
cells at TT (power_groups.tcl)              24.687 mW       24.369 mW
clock network at TT                         6.247 mW        6.024 mW
hold cells at TT                            0.188 mW        0.168 mW
total with macros at TT                     60.051 mW       59.731 mW
range cycles per chirp (bench workload)     13,072          13,256
=========================================== =============== ===============

What failed or went unchecked
-----------------------------

- The base flow's database failed sign-off on hold (-3.0 ps at SS) and slew
  (two pins). The release is the ECO's database.
- The hold-cell target (at most 1,500) is missed with 2,809.
- The ECO's second round could not raise its one endpoint below 7 ps. It
  reads +8.3 ps at sign-off.
- Lines 96 and 97 of rtl/sample_input.sv stay uncovered (README, Open
  items).
