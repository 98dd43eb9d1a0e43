lunella-rsp integration
=======================

lunella-rsp is delivered as a flat hard macro (top module ``lunella_rsp``) on
ASAP7, hardened for 1.0625 GHz on clk_core with eight SRAM macros inside. The
SoC places eight of them, one per 24 channels. The function and registers are
given in plan.rst and the port protocol in interface.rst.

Views
-----

``make views`` writes the hand-off views from the flow's routed database,
build/flow/results/asap7/lunella_rsp/base/6_final.odb, into build/views/.
VIEWS_FROM names another folder holding 6_final.odb and 6_final.gds, and
VIEWS_DIR another output folder, as in ``make views
VIEWS_FROM=build/r10/results/asap7/lunella_rsp/base VIEWS_DIR=build/views_work``.
Each OpenROAD session leaves its script and log in the work/ folder of
VIEWS_DIR.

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
east. Within a stream the data bits come first, bit 0 westmost.

.. list-table::
   :header-rows: 1
   :widths: 14 70 10

   * - stream
     - pins, west to east
     - count
   * - sample
     - sample_tdata[63:0], sample_tlast, sample_tvalid, sample_tready
     - 67
   * - spectrum
     - spectrum_tdata[63:0], spectrum_tuser[1:0], spectrum_tlast,
       spectrum_tvalid, spectrum_tready
     - 69
   * - detection
     - detection_tdata[63:0], detection_tuser[1:0], detection_tlast,
       detection_tvalid, detection_tready
     - 69

The west edge carries the register port (77 pins), ``fault``, the scan and test
pins (18) and the clocks and resets (4), 100 in all. They stand below the
macro row, which fills the north side of the die. The north and east edges have
no pins. The south pins are on M5 and the west pins on M4, each 0.024 um wide
and reaching 0.084 um into the die. The abstract gives each pin's position.

Routing and power grid
----------------------

Signals inside the macro use M1 to M7. The abstract has one obstruction on each
of M1 to M9, and on the threshold-voltage layers, over the extent of the
layout, from the origin to 230.148 x 152.860 um in run r10. The top therefore
routes around the macro and not across it. The strip of 1.08 um between that
extent and the outline along the north and east edges holds no shape of the
macro.

The power grid uses straps on M8 (horizontal) and M9 (vertical) for the two
supply nets, VDD and VSS, with via stacks down to the cell rails and the SRAM
power pins. The M9 straps are the supply pins of the abstract. In the views of
run r10 there are 23 for each net, 0.8 um wide, one every 10 um for each net,
ending 1.04 to 1.07 um inside the outline. The top's grid must join every strap
of both nets. The limit of 2.5% static drop per rail applies inside the macro,
so the drop in the top's grid comes on top of it. The power at the workload
comes from the routed run and is recorded in runs/.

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
``func``.

The clock tree inside the macro delays each clock from its pin to the
registers. The top must bring clk_core and clk_cfg to the macro pins early by
this insertion delay, so that the macro's registers are clocked with the top's
own. The insertion delay of each clock at each corner is taken from the routed
sign-off run (the ``clock_latency_ns`` figure) and recorded in runs/. Each
timing model also gives the shortest and the longest insertion delay of each
clock (``min_clock_tree_path`` and ``max_clock_tree_path``), and each SDC file
states the mean arrival that its port delays include.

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
of run r10 the earliest arrival at an output came up to 178 ps before the
model's at SS (``cfg_ack``, through the clk_cfg reset synchronizer), 114 ps
before it at TT and 85 ps at FF (``spectrum_tvalid``). Hold on those paths must
be timed flat, with lunella_rsp.v and the SPEF of the corner, or with that
margin.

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
delay is negative. A comment at the head of each file gives the arrival of each clock.
For example, lunella_rsp_func_ss.sdc of run r10 sets 737.9769 ps on
``sample_tdata``, which is 380 ps plus the mean clk_core arrival of
357.9769 ps. The files source nothing and name no register of the layout, and
there is one per corner because the arrival differs between corners.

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
                           it as RC (``fault``, with 17 fF of wire, reads
                           4.2 ps later flat at SS)
=============== ========== ===================================================

Results on the database of run r10:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run
     - result
   * - ``make views VIEWS_FROM=build/r10/results/asap7/lunella_rsp/base
       VIEWS_DIR=build/views_work``, then ``python3 scripts/check_views.py
       --views build/views_work --odb
       build/r10/results/asap7/lunella_rsp/base/6_final.odb --jobs 2``
     - pass with 836 arcs compared at each corner. Setup and hold agree
       within 0.01 ps, clock-to-output within 4.2 ps at SS (``fault``),
       3.7 ps at TT and 4.1 ps at FF. The LEF has 205 signal pins on the
       south edge on M5 and 100 on the west edge on M4.
   * - the same on build/views_work_bad, a copy in which the SS setup arc of
       ``sample_tdata[0]`` (rise) is 30 ps larger and ``cfg_ack`` is moved
       from the west edge to the south edge, with ``--corners ss``
     - fail with exit 1, reporting both differences (+30.00 ps against
       1.0 ps, and the pin on the south side against the west side in the
       database)
   * - a copy without lunella_rsp_tt.lib, and one with a line of text added
       inside a timing group of lunella_rsp_tt.lib
     - fail with exit 1, naming the missing file and the line that can't be
       read

Rebuilt views and checksums
---------------------------

Two builds from the database of run r10, into build/views_work and
build/views_work_2, gave byte-identical LEF, Liberty, netlist and SDC files,
and the netlist is equal to the flow's 6_final.v. write_sdc is run with
``-no_timestamp``, and the other writers put no date in their files. The GDS is
a copy of the flow's, and each SPEF carries the date of its extraction, so
these are identified by size and SHA-256. ``make views-sums`` prints them for
the views in VIEWS_DIR. For the views of run r10 (``make views-sums
VIEWS_FROM=build/r10/results/asap7/lunella_rsp/base VIEWS_DIR=build/views_work``):

==================== =========== ================================================================
file                 bytes       sha256
==================== =========== ================================================================
lunella_rsp.gds      106019468   f27424372de788f36ff40116be2fc6161a1d3ba97ff59c343cbfe3bc2b2dfc34
lunella_rsp_ss.spef  121789016   35f6bbe94fc546d4aa8c6d1a1e17ee4ba38abb1a2f23dbf9a7314cccfbcd7d5c
lunella_rsp_tt.spef  121789016   e162ffb2fb4ebdea2efc74f746bdc80e137f91ed037277165d95a626639fde74
lunella_rsp_ff.spef  121789016   ff37f686f41a6be05e2a0df63bfed52570c4833853d896d2ad4770b4d27fe062
==================== =========== ================================================================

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
is high after a read. An access takes about four clk_cfg and four clk_core
cycles, and it can wait through a whole core reset, so a bus bridge in front of
the port must not time out early. interface.rst gives the protocol, the
registers and the outcome of every collision.

Settings and the coefficient table can be written only while
``STATUS.stopped`` is 1. A start-up loads the table and the settings, then
sets ``CONTROL.run``. A mode change clears ``run``, waits for ``stopped``,
writes ``CONTROL.mode`` and sets ``run`` again.

Streams and the DMA
-------------------

The slice is sized to finish a chirp of 24 range transforms in 13,500 clk_core
cycles (12.7 us), inside the 14 us chirp interval. This rests on the following
DMA model:

* While ``sample_tready`` is high, the DMA offers a beat in at least 0.32 of
  the cycles, so a pair's 256 beats arrive within about 800 cycles.
* The spectrum sink is ready in every cycle of a pair's 256-cycle interleave
  except for isolated single cycles.
* The detection sink takes the lists without long back-pressure.

Longer back-pressure only slows the slice. The stall keeps the data correct.

Range spectra leave in bit-reversed bin order. The SoC writes them to memory
so that the DMA can send, for each range bin, the 128 chirps of every two
channels as one Doppler pair. In Doppler mode the range bins must follow in
increasing order from ``START_BIN``, because the detection tag counts from it.

A misplaced or missing ``sample_tlast`` is a framing error. The pair is
dropped, ``run`` is cleared and ``sample_tready`` goes low. To recover,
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
It rises at most four clk_core cycles after the checker's mismatching beat
leaves its engine in a replay or a rerun. The pair or list that faulted is
still sent, with both ``tuser`` bits on its last beat, and processing goes on.
Its data must be treated as invalid. ``STATUS.fault`` reads the same bit.

A single mismatch is corrected by the replay and is not a fault. It is
reported by ``STATUS.spectrum_mismatch``, ``STATUS.detection_mismatch`` and
``REPLAY_COUNT``.

``FAULT_INJECT`` can exercise the comparators, the replay and the fault path
from software. With ``once`` set one beat is corrupted and the replay
corrects it. With ``every`` set the replay also mismatches and ``fault``
rises, which then needs a core reset.

Safety mechanism limits
-----------------------

The comparators see differences between the two engines only. The retained
buffer, the coefficient table, the packer, the register port and the output
FIFOs are common to both copies, and a fault in them is not detected. The
output beats are the primary's. The SoC must cover these parts by other
means. The coefficient table, for example, can be read back through the
register port while the slice is stopped.

Test
----

Scan uses ``scan_en``, ``test_mode`` and eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``, balanced within 10%. Every flop except those of the reset
synchronizers is a scan flop. Shift runs at 200 MHz with both clocks driven
from one tester edge, and the top must bring that edge to both clock pins
together, because shift is timed with the two clocks as one domain. A lockup
latch sits where a chain passes from clk_cfg to clk_core flops. The clock gates
pass the clock while ``scan_en`` is 1, and the SRAM enables are held off, so
shift writes no memory. ``test_mode`` connects both reset pins straight to the
reset nets. The SRAMs are outside the chains. Only ``func`` and ``shift`` are
timed in sign-off.
