ECO stage on the routed database of r10
=======================================

The ECO stage (``make eco``, flow/eco.tcl with the edits listed in
flow/eco_list.tcl) starts from a routed 6_final.odb and writes the database
of its last round as 6_1_fill.odb of the flow variant ``eco``, which the ORFS
final stage takes as its input. The final report, DEF, netlist, SPEF and GDS
of the ECO then come from the stock ``do-6_report do-gds`` steps, exactly as
for the base flow. 6_final.odb cannot serve as that input in the same folder,
because the final stage writes it. Each round of the list is one OpenROAD
session: the round's mode and corners, parasitics extracted from its input and
read for each corner, ``remove_fillers``, ``global_route -start_incremental``,
the edits, ``detailed_placement`` with every unchanged cell locked, removal of
the wires of each changed net, ``global_route -end_incremental``,
``detailed_route``, fillers and ``global_connect``.

All runs below started from a copy of r10's final database and SDC in
build/eco_work/r10 and used 4 threads::

  make eco NUM_CORES=4 FLOW_WORK=build/eco_work ECO_FROM=build/eco_work/r10

The change was the FF hold miss of func (21 endpoints from
``u_primary/capture_b`` to ``hold_word``, worst -4.5 ps in sign-off) and the
SS hold miss of ``scan_in[4]`` at an SI pin (-20.1 ps), with this list::

  set hold_margin_ps 1
  eco_round func {fast}
  buffer_pins HB2xp67_ASAP7_75t_R {u_spectrum_output/g_entry[0].entry_data[43]$_DFF_P_/SI}
  hold_repair $hold_margin_ps

Incremental route
-----------------

The round read the r10 database, extracted it and found the same FF hold
figures as sign-off::

  eco: before
  worst slack max 213.71
  worst slack min -4.51
  tns min -42.75
  [INFO RSZ-0046] Found 30 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 31 hold buffers.
  eco: 32 cells added, 0 resized, 0 moved, 63 nets to route again

The 32 cells moved at most 1.0 um in legalization. Pin access took 14 min.
The first detailed-route iteration then counted the same number of violations
as an earlier attempt of the same list that had removed the guides of every
unchanged net::

      Completing 20% with 0 violations.
      elapsed time = 00:13:09, memory = 18111.95 (MB).
      Completing 30% with 712636 violations.
      elapsed time = 00:15:42, memory = 20796.86 (MB).

The run was stopped there, since the free memory of the machine had fallen
under 15 GB. In ripup mode INCR the router keeps every net that has wires and
routes only the 63 others, so the markers lie on the unchanged wiring. The
router's own check of a 60 x 60 um window of the unchanged database
(``drt::check_drc``) found 62 markers, which is about 600 over the die, so
the wiring as read back is not what the first iteration counts. The cause was
not found here. It was found later in runs/r13_eco_fault.rst: the round
extracted parasitics before its route, and extraction rewrites the wires that
the router then reads. A control run with no edit at all, ``detailed_route`` straight on
the r10 database, was stopped twice at 10% for memory and gave no answer.

Every wire removed
------------------

The same list with ``reroute_nets {*}`` added removes the wires of every
signal net and keeps the guides, so the router works as in the route stage,
with ripup mode ALL::

  eco: 32 cells added, 0 resized, 0 moved, 71444 nets to route again
  [INFO DRT-0199]   Number of violations = 18194.
  [INFO DRT-0199]   Number of violations = 1161.
  [INFO DRT-0199]   Number of violations = 537.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.
  [INFO DRT-0267] cpu time = 13:13:50, elapsed time = 03:23:16, memory = 17812.17 (MB), peak = 19462.34 (MB)
  eco: after
  worst slack max 210.42
  worst slack min 0.88
  tns min 0.00

The results are in build/eco_work/results/asap7/lunella_rsp/eco and the logs
in build/eco_work/logs/asap7/lunella_rsp/eco (6_eco_1.log, 6_report.log).
``make eco`` took 3 h 52 min in all with a maximum resident size of 19.9 GB:
14 min of pin access, 3 h 23 min of detailed route, about 10 min of
extraction and timing before and after, 6 min of final report and 23 s of GDS
merge. Sign-off timing of the result ran with
``signoff run signoff/lunella_rsp.toml --only slack -D flow=build/eco_work/signoff_in -j 4 --out build/eco_work/signoff_slack``,
where build/eco_work/signoff_in holds links to the ECO's 6_final.odb and
6_final.gds and to r10's synthesized netlist.

================================== ================ ================
figure                             r10              ECO
================================== ================ ================
instances (final report)           76,009           76,041
timing repair buffers              4,703            4,735
wire length, vias                  421,122 um,      421,261 um,
                                   705,592          706,773
route violations, iterations       0, 7             0, 5
ECO round, func FF, per corner     -4.51 ps hold,   +0.88 ps hold,
                                   TNS -42.75 ps    TNS 0
final report setup WNS             +3.88 ps         +4.45 ps
final report hold WNS, TNS         -27.44, -107.4   -3.10, -32.6 ps
sign-off func setup SS             +3.9 ps          +4.45 ps
sign-off func hold SS, TT, FF      -20.1, -8.3,     +9.8, +8.6,
                                   -4.5 ps          +0.9 ps
sign-off shift hold SS             -169.1 ps (46)   -169.5 ps (45)
sign-off shift hold FF             -119.3 ps (90)   -119.6 ps (69)
sign-off output hold shift FF      -0.4 ps          -0.7 ps
================================== ================ ================

Sign-off passes every func check of the slack group now, and the slack check
still fails on shift hold alone::

  fail hold/shift/SS: -0.1695 ns (at least 0), u_register_port.hold_write_data[8]$_DFF_P_/QN to access_write_data[8]$_DFF_P_/D; 45 of 26171 endpoints miss, by 6.33 ns in all
  fail output_hold/shift/FF: -0.000727 ns (at least 0), rst_cfg_n to cfg_ack; 1 of 177 endpoints miss, by 0.000727 ns in all

The flow's final report reads one SPEF for both corners and the SDC that the
route stage wrote, which has no case analysis. It times ``scan_in[4]`` to the
SI pin in func, where its worst hold path was -27.44 ps at SS in r10, and now
shows -3.10 ps at FF on ``u_checker/u_bank_b/u_macro``, a path that reads
+0.9 ps in sign-off and in the ECO round with the SPEF read for each corner.

Findings
--------

``insert_buffer -load_pins`` with a single load and no ``-buffer_name``
crashed in ``odb::dbBlock::makeNewInstName`` (signal 11), in the first ECO run
and again in a short session on the r10 database. eco.tcl names every buffer
and its net (``eco1_buffer_19741`` here).

The nets that an edit changes lose their SPEF parasitics during the round and
are timed without wire (EST-0027). After the HB2xp67 cell the SI endpoint
read -12.9 ps at FF, against -1.8 ps before it, so the repair added cells on
that path which extraction after the route does not need.

The check that every ``buffer_pins`` pin exists was seen to fail on a pin
named ``.../SX`` (build/eco_work/logs/asap7/lunella_rsp/eco_test/bad_pin.log,
4 min in). The checks that the route ends with no violation, that every net is
routed, that every new cell is on its supplies, that every ``reroute_nets``
pattern matches a net and that every changed net has a guide were not seen to
fail. The script's peak-memory line read the wrong process in this run and
printed 0.0 GB. It reads its own status file now, and the figure above comes
from ``/usr/bin/time -v``. The run record table runs/runs.csv has no row for
these runs.
