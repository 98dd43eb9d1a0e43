lunella-rsp integration
=======================

lunella-rsp is delivered as a flat hard macro (top module ``lunella_rsp``) on
ASAP7, hardened for 1.0625 GHz on clk_core with eight SRAM macros inside. The
SoC places eight of them, one per 24 channels. The function and registers are
given in plan.rst and the port protocol in interface.rst.

Views
-----

``make views`` writes the hand-off views from the routed database of the ECO
stage, build/flow/results/asap7/lunella_rsp/eco/6_final.odb, into build/views/.
VIEWS_FROM names another folder holding 6_final.odb and 6_final.gds, and
VIEWS_DIR another output folder, as in ``make views
VIEWS_FROM=build/r10/results/asap7/lunella_rsp/base VIEWS_DIR=build/views_work``.
Each OpenROAD session leaves its script and log in the work/ folder of
VIEWS_DIR. The LEF, Liberty and SDC files of release 1.4
(runs/r17_release_1_4.rst) are also committed under views/. Those of release
1.3 are in the repository at commit 9f6027b, those of release 1.2 at commit
0625ba9, those of release 1.1 at commit d4d9dc5 and those of release 1.0 (run
r12) at commit c6c9089.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - view
     - files
     - content
   * - GDS
     - lunella_rsp.gds
     - the flow's 6_final.gds, SRAM macros included
   * - LEF abstract
     - lunella_rsp.lef
     - outline, signal pins, VDD and VSS straps on M9, obstructions on M1 to M9
   * - Liberty
     - lunella_rsp_ss.lib, lunella_rsp_tt.lib, lunella_rsp_ff.lib
     - one timing model per corner, in ``func``
   * - netlist
     - lunella_rsp.v
     - the final Verilog netlist with the SRAM macros as instances, without
       fill, tap and decap cells
   * - SPEF
     - lunella_rsp_ss.spef, lunella_rsp_tt.spef, lunella_rsp_ff.spef
     - parasitics of the final layout, one file per corner
   * - SDC
     - lunella_rsp_func_ss.sdc to lunella_rsp_shift_ff.sdc
     - the ``func`` and ``shift`` constraints, one file per mode and corner

The corners are those of the kit:

====== ==================== ======== ===========
corner kit libraries        supply   temperature
====== ==================== ======== ===========
ss     ASAP7 SS (slow)      0.63 V   100 C
tt     ASAP7 TT (typical)   0.70 V   25 C
ff     ASAP7 FF (fast)      0.77 V   0 C
====== ==================== ======== ===========

The SRAM macros have typical timing views only, so every corner reads the same
SRAM Liberty and paths through the macros are estimates at SS and FF. ASAP7
has one set of extraction rules, so the three SPEF files hold the same
parasitics and differ only in their ``*DATE`` line.

For simulation at SoC level, use the RTL or the final netlist with the project's
SRAM models (sim/fakeram_256x128.v, sim/fakeram_256x64.v,
sim/fakeregfile_64x64.v). The kit's models OR each write into the stored word,
and with them the checker's inverted data mismatch on every pair.

Pins
----

Every stream pin is on the long south edge, in the DMA's order from west to
east. Within a stream the data bits come first, bit 0 westmost. The south pins
are on M5 at a pitch of 0.96 to 1.008 um, with a gap of about 9 um between
streams. Positions are the pin centres in the LEF of run r12, measured from
the west edge.

.. list-table::
   :header-rows: 1
   :widths: 14 58 10 18

   * - stream
     - pins, west to east
     - count
     - x (um)
   * - sample
     - sample_tdata[63:0], sample_tlast, sample_tvalid, sample_tready
     - 67
     - 6.01 to 71.77
   * - spectrum
     - spectrum_tdata[63:0], spectrum_tuser[1:0], spectrum_tlast,
       spectrum_tvalid, spectrum_tready
     - 69
     - 80.75 to 148.48
   * - detection
     - detection_tdata[63:0], detection_tuser[1:0], detection_tlast,
       detection_tvalid, detection_tready
     - 69
     - 157.50 to 225.23

The west edge carries the register port (77 pins), ``fault``, the scan and test
pins (18) and the clocks and resets (4), 100 in all, on M4 at a pitch of 0.528
to 0.576 um. They stand between 6.01 and 60.83 um from the south edge, below
the macro row, which fills the north side of the die. On this edge the highest
bit of a bus is southmost.

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - pins, south to north
     - count
     - y (um)
   * - cfg_rdata[31:0]
     - 32
     - 6.01 to 23.15
   * - cfg_wdata[31:0]
     - 32
     - 23.72 to 40.91
   * - cfg_addr[9:0]
     - 10
     - 41.44 to 46.43
   * - cfg_write, cfg_req, cfg_ack
     - 3
     - 46.96 to 48.11
   * - rst_cfg_n, clk_cfg, rst_core_n, clk_core
     - 4
     - 48.64 to 50.32
   * - fault
     - 1
     - 50.84
   * - scan_out[7:0]
     - 8
     - 51.42 to 55.26
   * - scan_in[7:0]
     - 8
     - 55.84 to 59.72
   * - test_mode, scan_en
     - 2
     - 60.25 to 60.83

The north and east edges have no pins. Every pin is one rectangle, 0.024 um
wide and reaching 0.084 um into the die. The abstract gives each pin's exact
position, and ``make check-views`` holds it to the routed database.

Routing and power grid
----------------------

Signals inside the macro use M1 to M7. The abstract has one obstruction on each
of M1 to M9, and on the threshold-voltage layers, over the extent of the
layout, from the origin to 230.148 x 152.879 um in run r12. The top therefore
routes around the macro and not across it. The strips between that extent and
the outline, 1.08 um along the east edge and 1.021 um along the north edge,
hold no shape of the macro.

The cell rails run on M1 and again on M2 above them, joined by V1 along their
length. The block's supply pins are vertical M9 straps, 0.8 um wide, with VDD
and VSS alternating every 2.5 um, so each net has a strap every 5 um. Every
rail has a via stack from M2 to the M9 strap of its own net wherever the two
cross, and the SRAM supply bars on M4 reach the straps the same way. M8 straps,
0.12 um wide, lie between two rails every 19.98 um per net and tie the M9
straps of a net together. They are covered by the M8 obstruction and are not
pins.

====== ======= ============================== ===========================
net    straps  strap centres, x (um)          y (um)
====== ======= ============================== ===========================
VSS    46      3.08 to 228.08, every 5 um     1.040 to 152.829 or 152.860
VDD    45      5.58 to 225.58, every 5 um     1.071 to 152.829
====== ======= ============================== ===========================

The straps are those of the LEF and the routed database of run r12. The top's
grid must join every strap of both nets, because the block's drop below is
computed with every strap held at the supply.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power below is sign-off's figure on the workload run (test=workload, mode
``func``, TT, 0.70 V, 52.7 us of activity) of release 1.4 (run r17 with its
ECO), and the groups of the cells are scripts/power_groups.tcl on the same
database, SPEF and activity. The block has one supply, so VDD carries the
whole 59.7 mW, 85.3 mA on average, and VSS returns the same current.

=================================== ======== ============
part                                power    release 1.3
=================================== ======== ============
clock network                       6.02 mW  6.25 mW
sequential cells                    8.13 mW  8.24 mW
combinational cells                 10.22 mW 10.20 mW
of them hold cells                  0.17 mW  0.19 mW
leakage of the cells                0.17 mW  0.16 mW
SRAM macros                         35.36 mW 35.37 mW
total                               59.73 mW 60.05 mW
=================================== ======== ============

Release 1.4 has 2,809 hold cells against 2,678. Its workload run holds the
DMA and the spectrum sink at the limits of their model (Streams and the DMA),
so the activity differs from that of release 1.3 and the two columns do not
compare the layouts alone.

Sign-off takes each macro's Liberty power at the workload and adds
``power.macro_mw`` of signoff/lunella_rsp.toml on top. The SRAM Liberty views
give 2.86 mW per clock pin with the clock running in every cycle. Only the
256 x 128 gets an addition, 1.14 mW, which raises it to the stated 4 mW. The
other macros are above their stated figures already, and the two-port counts
its figure once for each of its two clock pins.

======================== ===================================== ===== ========
macro                    instances                             count stated
======================== ===================================== ===== ========
fakeram_256x128          working banks, retained buffer        5     4 mW
fakeram_256x64           coefficient table                     1     2.5 mW
fakeregfile_64x64        Doppler sums (u_primary_sums,         2     2 mW
                         u_checker_sums)
======================== ===================================== ===== ========

On release 1.4 the eight macros take 35.36 mW, of which 29.66 mW is their
Liberty power and 5.70 mW the additions. The power of each macro was not
measured for release 1.4.

The static drop inside the block, with every M9 strap held at the ideal supply
and the power above, is (release 1.4, run r17 with its ECO):

====== =============== ===============
rail   worst drop      release 1.3
====== =============== ===============
VDD    13.5 mV (1.93%) 13.5 mV (1.93%)
VSS    9.17 mV (1.31%) 9.2 mV (1.31%)
====== =============== ===============

On both rails the worst node is the supply pin of ``u_primary_sums/u_macro``
at (190.58, 34.896) um. The two-port sums macros draw their current through a
few M4-to-M9 stacks, so they take the worst node. The worst drop on the cell
rails was not measured for release 1.4. The limit is 2.5% per rail (17.5 mV)
for the block's own drop.

The drop in the SoC's grid, from its supply to the macro's straps, adds to
the block's drop. The block is allowed 2.5% per rail on its own, so the SoC's
grid must stay within the SoC's total allowance for a cell, less 2.5%, at
every strap of this macro. The SoC should budget the block's whole 2.5%,
because the 1.93% on VDD and 1.31% on VSS measured on release 1.4 hold for
the workload only.

Clocks
------

========== ================================ ============================
clock      period                           uncertainty (setup, hold)
========== ================================ ============================
clk_core   941 ps (1.0625 GHz)              30 ps, 8 ps
clk_cfg    4.0 ns, asynchronous to clk_core 100 ps, 100 ps
========== ================================ ============================

Sign-off times setup at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.
The README gives the results of the latest run. Every crossing between the two
clocks is synchronized inside, so the top needs no relation between them in
``func``. clk_cfg can have any period of 4.0 ns or more, at any phase to
clk_core, and can stop between accesses while ``cfg_ack`` is low.

The worst internal hold slack of release 1.4 (run r17 with its ECO) is
+7.3 ps at FF, +8.3 ps at SS and +9.2 ps at TT, the same in both modes. At FF
it lies on ``u_primary/u_lane0/halve_product`` into ``halve_sum``, and at SS
and TT on ``scan_in[4]`` into ``u_spectrum_output/g_entry[9].entry_data[51]``.
The flow repairs hold by path class, with margins of 9 ps on scan links within
one leaf up to 27 ps on paths from input ports (plan.rst, Hold margin by path
class). In release 1.4 the port class matches endpoint names in one form and
holds 422 endpoints. The ECO stage (flow/eco.tcl with flow/eco_list.tcl) then
repairs hold to 7 ps on the routed database's extraction, keeping 16 ps of
setup margin. For release 1.4 it ran two rounds and added 5 cells, among them
a BUFx2 halfway along the 57 um wire from hold cell ``hold9812`` to
``_2346_/A``. Flat timing at a top level, with the top's own clock and
parasitics, can read an internal hold path a few picoseconds worse than the
macro alone, so the top must time the macro flat at FF (the netlist and SPEF
of the views).

The clock tree inside the macro delays each clock from its pin to the
registers. The top must bring clk_core and clk_cfg to the macro pins early by
this insertion delay, so that the macro's registers are clocked with the top's
own. For release 1.4 the table gives the mean arrival over all registers
(``clock_arrival`` figures of sign-off) and the earliest and latest arrival at
the port registers, those that launch or capture at a pin
(scripts/clock_report.tcl on the routed ECO database with the SPEF of each
corner). Release 1.3's tree arrived 0.3 ps earlier at SS (295.5 ps). The
spread of the branch means after the tree, estimated by scripts/clock_report.tcl
on the global-route database at SS, is 66.5 ps against release 1.3's 80.7 ps.

====== ===================== ===================== ============= ===================== =====================
corner clk_core mean         clk_core port         port offset   clk_cfg mean          clk_cfg port
                                                   (clk_core)
====== ===================== ===================== ============= ===================== =====================
SS     295.8 ps              279.5 to 304.3 ps     16.3 ps       131.0 ps              129.5 to 132.1 ps
TT     225.8 ps              214.5 to 231.9 ps     11.3 ps       96.4 ps               95.2 to 98.3 ps
FF     186.3 ps              177.7 to 191.4 ps     8.6 ps        77.0 ps               75.7 to 79.2 ps
====== ===================== ===================== ============= ===================== =====================

The port offset is the largest distance of a port register from the mean,
against a limit of 47 ps (5% of the period). The port budgets below count from
the mean, and sign-off holds every port register within this window. Sign-off
reads 43.1 ps of clock skew at SS (``clock_skew_ns``). Its port skew at SS is
16.3 ps in ``func``, over 351 port registers, and 18.8 ps in ``shift``, over
1,057 (``port_skew_ns``). Each timing model also gives the shortest and the
longest insertion delay of each clock (``min_clock_tree_path`` and
``max_clock_tree_path``), and each SDC file states the mean arrival that its
port delays include.

Port budgets
------------

The budgets count from the mean clock arrival at the macro's registers. An
input budget is the latest arrival at the pin after the clock edge, and an
output budget is the time the top may take from the pin to its capturing
register. Every minimum delay is 0, every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 12 14 14

   * - ports
     - clock
     - input delay
     - output delay
   * - sample_tdata, sample_tvalid, sample_tlast
     - clk_core
     - 380 ps
     -
   * - sample_tready
     - clk_core
     -
     - 380 ps
   * - spectrum_tready, detection_tready
     - clk_core
     - 420 ps
     -
   * - other spectrum and detection pins
     - clk_core
     -
     - 420 ps
   * - fault
     - clk_core
     -
     - 510 ps
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata
     - clk_cfg
     - 2.0 ns
     -
   * - cfg_rdata, cfg_ack
     - clk_cfg
     -
     - 2.0 ns
   * - scan_in, scan_out
     - clk_core
     - 470 ps
     - 470 ps

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 and are not timed.
The resets have no budget. Each is asynchronous to its clock, so the path from
``rst_core_n`` to the first stage of its synchronizer is bounded to one
clk_core period (941 ps) and the path from ``rst_cfg_n`` to one clk_cfg period
(4.0 ns), both without clock latency and without a hold check. Where a scan
chain begins on clk_cfg flops, the path from its ``scan_in`` pin is bounded to
4.0 ns in the same way. In ``shift`` every port has 2.0 ns each way at the
5.0 ns shift period.

Timing models
-------------

Each Liberty file is written by write_timing_model in an OpenROAD session that
loads the libraries of its corner alone, because with several corners loaded
every model got the slow corner's clock-to-output. The session reads the routed
database, the SPEF of the corner and constraints/func.sdc without its
set_driving_cell, because write_timing_model counts the driving cell of the
clock port into every arc. The clocks are propagated with a source latency of
0. write_timing_model sets the derates aside while it measures, so the arcs
carry no OCV and the top applies its own. The library is named
``lunella_rsp_ss``, ``lunella_rsp_tt`` or ``lunella_rsp_ff`` and holds the one
cell ``lunella_rsp``.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - arc
     - pins
     - value
   * - ``setup_rising``, ``hold_rising``
     - every timed input, against clk_core or clk_cfg
     - one value per input edge, the worst over the registers that the input
       reaches
   * - ``rising_edge``
     - every output
     - clock-to-output per output edge, a table over the output load
   * - ``min_clock_tree_path``, ``max_clock_tree_path``
     - clk_core, clk_cfg
     - shortest and longest insertion delay to the registers
   * - none
     - VDD, VSS
     - listed as input pins, because the model has no ``pg_pin`` groups
   * - none
     - scan_en, test_mode
     - constant in ``func``

The capacitance of an output pin is the load of its net inside the macro. The
top's timer adds it to the load on the pin, and the clock-to-output table is
read at that sum. The resets have setup arcs only, because the constraints
give them no hold check.

The model holds one clock-to-output per edge, the latest. A hold check at the
top on a path from the macro's outputs therefore reads optimistic. On the views
of release 1.4 the earliest arrival at an output came up to 148.6 ps before
the model's at SS, 101.5 ps at TT and 76.7 ps at FF, each on
``spectrum_tvalid`` (scripts/check_views.py). Hold on those paths must be
timed flat, with lunella_rsp.v and the SPEF of the corner, or with that
margin.

The output ``fault`` is driven by a BUFx4 at the core edge beside its pin,
placed by the tree stage since release 1.2 (by an ECO in release 1.1), so its
port net is short and the 18 fF wire from the lockstep control lies inside the
model's arc. On the views of release 1.4 flat timing gives the clock-to-output
of ``fault`` 0.22 to 0.23 ps later than the model at SS, TT and FF
(scripts/check_views.py, against 0.40 to 0.42 ps on release 1.3's views). On
release 1.0's views, where the port buffer sat 97 um from the pin and the
model lumped that wire onto it, the difference was 6.6 ps at SS, 7.3 ps at TT
and 8.2 ps at FF.
Every output agrees with flat timing within the 5 ps tolerance of the check.

The model also keeps a hold arc from ``scan_in[0]`` to clk_cfg, where chain 0
begins on clk_cfg flops, although ``func`` gives clk_core to clk_cfg no hold
relation. In ``func`` a scan input reaches only SI pins, which ``scan_en``
deselects, so a miss on that arc at the top is not a functional failure.
``shift`` has no model. At the top it is timed flat, with the netlist, the
SPEF and the ``shift`` SDC.

Constraints
-----------

Each SDC file is constraints/func.sdc or constraints/shift.sdc as the timer
reads it on the routed layout at one corner, written out by write_sdc with
every object resolved to ports, clocks and library cells: clocks and
uncertainty, propagated clocks, case analysis, derates, drive, load and the
exceptions. The files differ from constraints/ in the port delays only. The
project's constraints count each budget from the register that is clocked
nearest the mean arrival, named with ``-reference_pin`` through a helper of the
sign-off installation. The delivered files give each delay as a number
instead. An input delay is the budget plus the mean arrival of its clock at
that corner, and an output delay is the budget minus it, so a minimum output
delay is negative. A comment at the head of each file gives the arrival of
each clock. For example, lunella_rsp_func_ss.sdc of run r12 sets a maximum
input delay of 744.3889 ps on ``sample_tdata``, which is 380 ps plus the mean
clk_core arrival of 364.3889 ps, and a minimum of 364.3889 ps. The files
source nothing and name no register of the layout, and there is one per
corner because the arrival differs between corners.

Sign-off reads constraints/, not these files. It takes the reference
register's arrival late for a maximum delay and early for a minimum delay, and
that register shares clock buffers with the launching one, so port slacks from
the delivered files can differ slightly from those of sign-off.

Checking the views
------------------

``make check-views`` builds the views and runs scripts/check_views.py on them
and on the routed database (its options ``--views`` and ``--odb`` name
others, ``--jobs`` runs the corners in parallel). It fails on a difference
beyond the tolerance, a missing view, a line of the Liberty or LEF files that
it can't read, or a tool session that fails. It checks the following:

* The Liberty arcs against the flat layout at each corner. An OpenSTA session
  per corner reads lunella_rsp.v, the corner's SPEF and its ``func`` SDC,
  leaving out set_timing_derate and set_driving_cell, without which the model
  is measured. For every input and edge it takes the worst setup margin (data
  delay less capture clock delay plus the setup time) and the worst hold
  margin (the reverse) over the endpoints, and for every output the latest
  arrival from a register. A clock-to-output table is read at the SDC's 5 fF
  plus the pin's own capacitance.
* Every driver that has a load has parasitics in the SPEF.
* The LEF against the database: its size against the die, each pin's
  direction, layers, side and rectangles, and the obstructions against the
  extent of the layout. The Liberty model, the LEF and the netlist have the
  same signal pins.
* The SDC files stand alone. They source no file and name no path of the
  sign-off installation or of the checkout, and no reference pin.

The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs are not compared,
and the script prints a note for each.

=============== ========== ===================================================
arcs            tolerance  reason
=============== ========== ===================================================
setup, hold     1 ps       same timer and parasitics as the model, so only
                           the five decimals of the Liberty text differ
clock-to-output 5 ps       the model lumps the net from the port driver to
                           the pin onto the driver, and the flat timing sees
                           it as RC
=============== ========== ===================================================

Results on the views of each release:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - result
   * - release 1.0: ``make views``, then ``python3 scripts/check_views.py
       --views build/views --odb
       build/flow/results/asap7/lunella_rsp/base/6_final.odb --jobs 1``
       (log in build/r12_check_views.log)
     - fail with 6 differences. 836 arcs were compared at each corner.
       Setup and hold agree within 0.01 ps. The clock-to-output arcs of
       ``fault`` (rise and fall) read 6.1 to 6.6 ps later flat than in the
       model at SS, 7.1 to 7.3 ps at TT and 7.9 to 8.2 ps at FF, beyond the
       5 ps tolerance, and every other output is within it. The LEF has 205
       signal pins on the south edge on M5 and 100 on the west edge on M4,
       as in the database, and the SDC files stand alone.
   * - ``make check-views`` in ``make signoff`` of release 1.1 (run r13,
       views of build/flow/results/asap7/lunella_rsp/eco/6_final.odb)
     - pass with 0 differences. 836 arcs were compared at each corner.
       Setup and hold agree within 0.01 ps and every clock-to-output within
       2.6 ps. ``fault`` reads 0.34 to 0.37 ps later flat than in the model.
       The LEF and the SDC files pass as on r12.
   * - scripts/check_views.py on the views of release 1.2 (run r14, views of
       build/flow/results/asap7/lunella_rsp/base/6_final.odb)
     - pass with 0 differences. 836 arcs were compared at each corner, with
       setup and hold within 1 ps and every clock-to-output within 5 ps.
       ``fault`` reads 0.47 to 0.50 ps later flat than in the model. The LEF
       has 205 signal pins on the south edge on M5 and 100 on the west edge
       on M4.
   * - scripts/check_views.py on the views of release 1.4 (run r17 with its
       ECO, views of build/flow/results/asap7/lunella_rsp/eco/6_final.odb of
       commit a8c8b62)
     - pass with 0 differences. 836 arcs were compared at each corner. Setup
       and hold agree within 0.01 ps and every clock-to-output within 3.7 ps
       (``sample_tready`` at FF). ``fault`` reads 0.22 to 0.23 ps later flat
       than in the model. The LEF has 205 signal pins on the south edge on M5
       and 100 on the west edge on M4.

The script was shown to fail, with exit 1, on damaged copies of run r10's
views: a setup arc 30 ps larger, a pin moved from the west edge to the south
edge, a missing Liberty file and a line of text added inside a timing group.

Rebuilt views and checksums
---------------------------

write_sdc is run with ``-no_timestamp``, and the other writers put no date in
their files, so a rebuild from the same database gives byte-identical LEF,
Liberty, netlist and SDC files. This was shown on run r10's database, where two
builds into separate folders agreed byte for byte. Sign-off compares the
committed LEF, Liberty and SDC files in views/ with those that ``make views``
writes into build/views (``[[rebuilt]]`` in signoff/lunella_rsp.toml). For
run r12 the ten files agree (sign-off full_r12_record), as they do for
release 1.1 (sign-off folder build/signoff/release of runs/r13_eco_fault.rst),
and the netlist equals the flow's 6_final.v.

The GDS is a copy of the flow's 6_final.gds, and both the GDS (its library
header) and each SPEF carry the date they were written, so two builds of the
same database differ in those bytes only: they are identified by size, and by
SHA-256 for one build. ``make views-sums`` prints them for the views in
VIEWS_DIR. Sizes and sums of the views of run r12 and of the release 1.0 run
(runs/release_1.0.rst), whose flow databases are the same, and of release 1.1
(run r13, the ECO on the same database):

==================== =========== ======= ================================================================
file                 bytes       build   sha256
==================== =========== ======= ================================================================
lunella_rsp.gds      114465360   r12     0b6676bb55dc9e25cfa63e378b10574006c3a14a9200bb2f148300cc60cd7100
lunella_rsp.gds      114465360   release fd73f5860e481c80ad91b4c0bd98d2309c1608627f69e9bcbbe9ae62daaffb0f
lunella_rsp_ss.spef  109904874   r12     4a9baf49c10d595f747efcb1ec54e4a5fc1daab6d55d51d6b6050fcb10e47995
lunella_rsp_ss.spef  109904874   release 98551fbd08a555ef4d1c0c0e3f31f9b474129222f8de4cfdc798e92892bed242
lunella_rsp_tt.spef  109904874   r12     eac0c74307e64f77d8e1352fa61acce40a433ac1b2910f4c9d1f86c1c0246639
lunella_rsp_tt.spef  109904874   release 217cc6fd7bedd36a9849db9d4893d83dce6dbb4a4d8f12038fba275445301dd3
lunella_rsp_ff.spef  109904874   r12     0e95e9be3a4e160c1e1b57e354347f12d548da5ef180766d4e23195c39610ab0
lunella_rsp_ff.spef  109904874   release 0670a6a24576ebf517a4b1260585d5c9efd86176d0746e483cea9f5220e28629
lunella_rsp.gds      114475174   1.1     df41bd050ee12136069a017c4b92c689c1f9d939e73e412a7ae364e8d7fc2dca
lunella_rsp_ss.spef  109883661   1.1     bdcbe6c7482a82ab800d6233a858331fc3336795c802c8ba5b287d3a2a1d5bd7
lunella_rsp_tt.spef  109883661   1.1     15924834c6767bf9e9e05d728446c28057c5c2ad4decfcb4b807e79e72b2806d
lunella_rsp_ff.spef  109883661   1.1     8c05e1655f82327f73296931a7231e5fe04c9f48f6192b19fa824cd5d71edccb
==================== =========== ======= ================================================================

Resets
------

Each clock has its own active-low reset, ``rst_core_n`` and ``rst_cfg_n``. Both
edges of each reset are synchronized inside by two flops without asynchronous
clear, so the pins can be driven from any source. The clock must run during
reset, and a reset takes effect two edges after the pin falls. To be seen, a
reset must be held low across at least two rising edges of its clock. The
stream and handshake outputs change only after a clock edge, also when a reset
is asserted between edges.

During a core reset the streams accept and offer nothing, the pipelines and
output FIFOs are emptied, and ``fault`` is cleared. A register access waits
without acknowledgement until the core is out of reset. After the reset
``run`` is 0, so ``sample_tready`` stays low until software sets it. The
coefficient table is a memory and is not cleared. During a clk_cfg reset the
register port takes no request and the core keeps running.

Register port
-------------

The register port is a four-phase request and acknowledge on clk_cfg with a
10-bit word address and 32-bit data. ``cfg_rdata`` is valid while ``cfg_ack``
is high after a read. interface.rst gives the access time, the protocol, the
registers and the outcome of every collision. An access can wait through a
whole core reset, so a bus bridge in front of the port must not time out
early.

Start-up and run control
~~~~~~~~~~~~~~~~~~~~~~~~

Settings and the coefficient table can be written only while
``STATUS.stopped`` is 1. A write at any other time is ignored and sets
``STATUS.write_refused``. The slice is brought up as follows:

#. Run both clocks and hold ``rst_core_n`` and ``rst_cfg_n`` low across at
   least two rising edges of their clocks. The resets can be released in
   either order.
#. Read ``IDENTITY`` (0x4C52_0002) and ``STATUS``, which reads 0x1
   (``stopped``) once the core is out of reset.
#. Write the coefficient table, the low half of each word before its high
   half, and the settings ``RANGE_SCALE``, ``DOPPLER_SCALE``, ``CFAR_SCALE``,
   ``START_BIN`` and ``CONTROL.mode``.
#. Set ``CONTROL.run``, then start the DMA.

To stop, software clears ``run`` and waits for ``STATUS.stopped``. The pairs
already loaded are finished and sent before ``stopped`` rises. A pair that the
DMA leaves unfinished keeps the slice from stopping. A mode change
clears ``run``, waits for ``stopped``, writes ``CONTROL.mode`` and sets
``run`` again.

Streams and the DMA
-------------------

The slice is sized to finish a chirp of 24 range transforms in 13,500 clk_core
cycles (12.7 us), inside the 14 us chirp interval. This rests on the following
DMA model:

* While ``sample_tready`` is high, the DMA offers a beat in at least 0.32 of
  the cycles, so a pair's 256 beats arrive within about 800 cycles.
* The spectrum sink drops ready in at most one cycle in ten, never in two
  cycles in a row.
* The detection sink takes the lists without long back-pressure.

Longer back-pressure only slows the slice. The stall keeps the data correct.
The workload run of the testbench holds the slice to this model. The DMA
offered a beat in 9,216 of the 28,791 cycles with ``sample_tready`` high and a
pair to send (0.32), the spectrum sink dropped ready in 4,036 of 40,757
cycles, and a chirp took 13,256 cycles (12.5 us, ``bench_range_cycles`` of the
sign-off function run on commit 44e1acd). The cycle model gives 13,322 cycles
per chirp with the same DMA and sink (doc/model.rst).

Range spectra leave in bit-reversed bin order. The SoC writes them to memory
so that the DMA can send, for each range bin, the 128 chirps of every two
channels as one Doppler pair. In Doppler mode the range bins must follow in
increasing order from ``START_BIN``, because the detection tag counts from it.

A misplaced or missing ``sample_tlast`` is a framing error. The partial pair
is discarded, with the beat that has the error and at most one beat taken after
it. ``run`` is cleared and ``sample_tready`` goes low. To recover,
software waits for ``stopped``, rewrites ``START_BIN`` if needed, restarts the
DMA at a chirp or range-bin boundary and sets ``run``. A range bin cut short
by a stop gives no detection list.

The sinks must handle the status bits on ``tuser``. A pair whose last beat
carries ``tuser[0]`` alone mismatched and is followed directly by its replay
(``tuser[1]`` on every beat), which replaces it. A detection list works the
same way with its marker beat and its rerun.

Fault handling
--------------

``fault`` comes from a register on clk_core and stays high until the core
reset, so the SoC's safety controller can synchronize it into its own domain.
It rises at most four clk_core cycles (3.8 ns) after the checker's mismatching
beat leaves its engine in a replay or a rerun, and the checker runs two cycles
behind the primary. The SoC's synchronizer adds its own latency to this. The
pair or list that faulted is still sent, with both ``tuser`` bits on its last
beat, and processing goes on. Its data must be treated as invalid.
``STATUS.fault`` reads the same bit.

A single mismatch is corrected by the replay and is not a fault. It is
reported by ``STATUS.spectrum_mismatch``, ``STATUS.detection_mismatch`` and
``REPLAY_COUNT``.

``FAULT_INJECT`` can exercise the comparators, the replay and the fault path
from software. With ``once`` set one beat is corrupted and the replay
corrects it. With ``every`` set the replay also mismatches and ``fault``
rises, which then needs a core reset.

Safety mechanism limits
-----------------------

``fault`` covers what differs between the two engines: the butterfly lanes,
the working banks, the magnitude and integration with the Doppler sums
macros, and CFAR, as seen in the spectrum beats and the detection lists. The
retained buffer, the coefficient table, the packer, the register port and the
output FIFOs are common to both copies, and a fault in them is not detected.
The output beats are the primary's. The clocks, the resets and the stall are
also common, so a fault that halts both engines raises no mismatch. The SoC
must cover these parts by other means, for example a timeout on the spectrum
output of each chirp. The coefficient table can be read back through the
register port while the slice is stopped.

Test
----

Scan uses ``scan_en``, ``test_mode`` and eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. Every flop except those of the reset synchronizers is a
scan flop. Shift runs at 200 MHz with both clocks driven from one tester edge,
and the top must bring that edge to both clock pins together, because shift is
timed with the two clocks as one domain. The clock gates pass the clock while
``scan_en`` is 1, and the SRAM enables are held off, so shift writes no
memory. ``test_mode`` connects both reset pins straight to the reset nets. The
SRAMs are outside the chains.

The chains of release 1.4, as scripts/scan_shift.py simulated them through
the ECO's 6_final.v, hold 12,566 scan flops:

=========== ========= ======== =================================================
chain       flops     inverted note
=========== ========= ======== =================================================
0           1,571     yes      starts on the clk_cfg flops, then one lockup
                               latch (``scan_lockup_0``) before the clk_core
                               flops
1, 2        1,571     yes      clk_core flops
3           1,570     no       clk_core flops
4 to 6      1,571     yes      clk_core flops
7           1,570     no       clk_core flops
=========== ========= ======== =================================================

An inverted chain gives on its ``scan_out`` the inverse of the bit shifted in,
and the pattern generator must take this into account. A full load takes 1,571
shift cycles (7.9 us at 200 MHz). Only ``func`` and ``shift`` are timed in
sign-off, so capture in test mode has no timing of its own.

Checks not run, estimated or failed
-----------------------------------

The following checks of release 1.4 (run r17 with its ECO) did not run, rest
on an estimate or failed. The sign-off rows are those of its release run.

============================== ============================================================
check                          status and reason
============================== ============================================================
timing through the SRAMs       estimate. The SRAM timing views are typical only, so SS and
                               FF read the TT macro arcs.
SRAM power, IR drop            estimate. The macros' power is their typical Liberty
                               figure, raised for the 256 x 128 to the stated 4 mW.
glitch power                   not included. The activity comes from a simulation without
                               cell delays.
antenna                        not run. The kit has no antenna rules and no diode cell,
                               so the flow skips antenna repair.
DRC                            the kit's deck ran on 77 of the die's 384 windows. The
                               49,848 markers in the rules that stock blocks also break
                               are not judged, and the SRAMs are black boxes taken as
                               their LEF pins.
LVS                            connectivity only. ASAP7 has no LVS deck, so the GDS's
                               metal and vias were traced to the cells' pins and no
                               device was extracted.
parasitics per corner          one set of RC rules, so SS, TT and FF use the same
                               parasitics.
equivalence                    with ``scan_en`` at 0. The scan path is checked by the
                               shift simulation instead.
clock-domain crossings         structure only. Pulse widths and data stability are left
                               to the testbench.
clock spacing rule             not checked. Sign-off holds the nets on the
                               ``clock_double_spacing`` rule to the LEF's spacing only.
hand-off views                 pass. scripts/check_views.py compares 836 arcs at each
                               corner on release 1.4's views.
============================== ============================================================
