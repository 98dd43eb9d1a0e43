ECO input checks on the routed database of release 1.0
======================================================

tests/eco_bad_inputs.sh runs round 1 of flow/eco.tcl through the ORFS ``run``
target, with the variables and don't-use list of the ``eco`` rule in
flow/flow.mk, once for each bad input below. A case passes when the run exits
non-zero and its log holds the expected error line, and when the log holds no
line of the route (``nets to route again``, ``[INFO DRT-`` or ``Number of
violations``). Every run is stopped after 30 min. The case lists end in a
``reroute_nets`` line that names no net, so that a round which gets past the
check under test still stops ahead of the detailed route. The script fails at
once when the database folder lacks 6_final.odb, 6_final.sdc or 6_final.spef.

The runs read a copy of release 1.0's routed database (6_final.odb with
SHA-256 bc73d051, 6_final.spef ba11497f), at 4 threads.

================== ====================================== ============================================
case               inputs                                 expected line
================== ====================================== ============================================
input_port         tests/eco_cases/eco_list_input_port.tcl    ``eco: no output port scan_en``
                   (``buffer_port`` on ``scan_en``)
missing_from_spef  tests/eco_cases/eco_list_missing_spef.tcl, ``eco: no file FOLDER/6_final.spef``
                   ECO_FROM holding the database and SDC
                   but no SPEF
missing_eco_spef   tests/eco_cases/eco_list_missing_spef.tcl, ``eco: no file FOLDER/6_final_slow.spef``
                   ECO_SPEF naming two absent files
================== ====================================== ============================================

Passing run
-----------

The Makefile did not include flow/eco_checks.mk yet, so the target was named
with a second ``-f``::

  make -f Makefile -f flow/eco_checks.mk eco-checks \
    ECO_FROM=/var/cache/lunella-eco-checks/from ECO_CHECKS_WORK=/var/cache/lunella-eco-checks

It exited with 0 after 340 s, with a peak of 3.5 GB in one process. Each
OpenROAD run ended with ``make: *** [.../Makefile:839: run] Error 1``, so the
inner make exited with 2.

================== ====== ======= ==================================================================
case               exit   time    line in the log
================== ====== ======= ==================================================================
input_port         2      243 s   ``Error: eco.tcl, 173 eco: no output port scan_en``
missing_from_spef  2      52 s    ``Error: eco.tcl, 66 eco: no file .../from_no_spef/6_final.spef``
missing_eco_spef   2      45 s    ``Error: eco.tcl, 66 eco: no file .../from_no_spef/6_final_slow.spef``
================== ====== ======= ==================================================================

In the input_port case the session read both corners' parasitics and the
constraints and printed its state ahead of the edit (``worst slack max 15.56``,
``worst slack min 2.79``, ``tns min 0.00``). ``global_route -start_incremental``
ran before the edit and printed nothing. The two SPEF cases stopped right after
the database was read. No case wrote a database or a report.

Failed runs
-----------

To show that the script fails on a run that does not stop at its check, it
was run once with the input_port case replaced by a list whose ``buffer_port``
names ``fault``, an output::

  ECO_CHECK_WORK=/var/cache/lunella-eco-checks \
  ECO_CHECK_INPUT_PORT_LIST=/var/cache/lunella-eco-checks/eco_list_output_port.tcl \
    tests/eco_bad_inputs.sh /var/cache/lunella-eco-checks/from

The round inserted the buffer (``eco: eco1_buffer_112630 (BUFx4_ASAP7_75t_R)
drives port fault at (1.08, 50.844) um``), legalized it and stopped on the
list's last line, ``Error: eco.tcl, 231 eco: reroute_nets eco_check_no_such_net
matches no net``, after 269 s. The script reported ``FAIL input_port, exit 2``
with ``no line with "eco: no output port scan_en"``, passed the two SPEF cases
and exited with 1 after 5 min 57 s. Run with a database folder that does not
exist, it exited with 1 at once and named the three missing files.

The first run through ``make eco-checks`` failed as well, on missing_from_spef.
The ECO_FROM of the outer command line reached the inner make through
MAKEFLAGS and overrode the case's own ECO_FROM, so the round read the full
folder, passed its SPEF check and stopped on the ``reroute_nets`` line after
208 s. The script now clears MAKEFLAGS, MAKEOVERRIDES and MFLAGS for the inner
make, and the next run passed.

=========================================== ============ ============================
run                                         exit         cases passed
=========================================== ============ ============================
script, output port in place of the input   1            2 of 3 (input_port failed)
make eco-checks, MAKEFLAGS passed on        2            2 of 3 (missing_from_spef failed)
make eco-checks, MAKEFLAGS cleared          0            3 of 3
=========================================== ============ ============================

Not exercised
-------------

The retry of flow/eco.tcl when the detailed route stops with DRT-1231, and its
error paths (no pin named in the log, a pin of a rerouted net, more than five
retries), were not run. They need a full detailed route of the die, about
30 GB and 50 min. The other checks of the script were not run either: a round
number outside the list, a mode without constraints, ECO_SPEF without a file
for one of the round's corners, a ``buffer_pins`` pin that does not exist, and
the SPEF of an earlier round in rounds after the first.

The case lists were moved from tests/cases/ to tests/eco_cases/ after these
runs, unchanged, because tests/cases/ holds only the files that
model/make_cases.py writes.
