Release 1.0: make signoff from a clean clone
============================================

Command and machine
-------------------

A clean clone of commit dc74fe7 (the flow and RTL of r12: flow 67cee6e, RTL
ee0eb04, with the release Makefile target of 1a1f500) with an empty HOME and
no build folder, timed as one command::

  /usr/bin/time -v make signoff

``make signoff`` runs every flow stage from synthesis to the GDS, the views,
``signoff run signoff/lunella_rsp.toml --release -j 12 --out
build/signoff/release`` and ``make own-checks``. The thread count is the
Makefile's THREADS = 12 throughout. The machine had 15 cores and 47 GB and
ran nothing else of weight.

========================== ==========================================
start                      2026-12-22 09:40:38 UTC
end                        2026-12-22 13:57:23 UTC
elapsed (wall clock)       4 h 16 min 45 s
exit status                0
CPU use                    668% (user 100,897 s, system 2,073 s)
peak resident memory       29.9 GB (detailed routing)
========================== ==========================================

Stage times from the flow's log dates: synthesis 7 min (to 09:48), floorplan
and power grid 8 min (to 09:56), placement 24 min (to 10:20), clock tree and
shift hold repair 12 min (to 10:32), global route 15 min (to 10:47), detailed
route 2 h 2 min (to 12:49, 0 violations), fill, final report and GDS 13 min
(to 13:02), then the views, the sign-off run (its slowest check, rtl, took
1,416 s of a parallel run) and the project's own checks to 13:57.

Sign-off verdict
----------------

From make_signoff.log of the run::

  SIGNOFF PASS lunella_rsp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable in the clone, because the lock file is looked for
beside the checkout and the clone lay elsewhere. The lock comparison was run
separately in the project's own checkout on the same commit
(``signoff run signoff/lunella_rsp.toml --only lock``): 2 of 2 items passed.
``rebuilt`` passed 10 of 10: the committed LEF, Liberty (SS, TT, FF) and SDC
equal the views this run built. ``record`` passed 17 of 17: the figures equal
those recorded from r12.

Same databases as r12
---------------------

The placed and clock-tree databases of the release run have the SHA-1 of
r12's (3_place.odb 581a0905, 4_1_cts.odb 02810839, 4_cts.odb 3b79e8f6), and
detailed routing went through the same violation counts to 0. Every sign-off
figure equals r12's:

================================ =====================================
setup, func SS / TT / FF         +15.6 / +166.1 / +225.9 ps
setup, shift SS / TT / FF        +325.0 / +532.1 / +647.8 ps
hold, both modes SS / TT / FF    +16.7 / +10.5 / +2.8 ps
power at TT, workload            61.63 mW (35.37 mW macros)
IR drop                          1.93% (13.5 mV)
die, cell area                   35,586 um2, 11,408 um2
wire length                      423,993 um
range cycles per chirp           13,072
================================ =====================================

Project's own checks
--------------------

From the same log: fourstate PASS on the RTL and on 6_final.v (no unknown
control output, no access without acknowledge); scan_shift PASS (8 chains of
1,565 to 1,566 flops, one lockup latch, no bit wrong); check_floorplan 0
misses; clock_report PASS (port registers 39.1 / 28.7 / 23.3 ps off the mean
arrival at SS / TT / FF against 47 ps; clock slew 35.0 / 30.5 / 29.3 ps);
check_cells OPEN on placed cells (66,214 against 40,000 to 60,000), the item
listed in signoff/pending. ``make check-views`` was not part of this command;
its result on r12's views (fault clock-to-output FAIL) stands in the README.

The GDS and SPEF of this build differ from r12's in their dates only; their
sizes and sums are in doc/integration.rst.
