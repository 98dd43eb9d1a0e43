r12: power grid, clock leaves and hold in both modes
===================================================

r12 takes the RTL of ee0eb04 through the flow from the floorplan on, with
every fix that the sign-off of r10 called for. Synthesis was not rerun (its
inputs are unchanged), and placement came out identical to r10 (66,214 cells,
+29.2 ps at SS), since the grid change adds no blockage that the placer sees.
All stages ran on 12 threads in build/flow.

Power grid
----------

r10 dropped 22.2 mV (3.17%) on VDD. Its worst node was the end of a row
beside the two-port ``u_primary_sums``, a rail stub fed from a single M1-to-M9
stack, and the two-port sums macros came next, since one M9 strap of each net
crossed them once or twice. The 52 V1.S.3 markers all lay 0.20 to 0.35 um east
of an M9 strap edge, where those stacks landed on M1.

flow/pdn.tcl now doubles the rails on M2, joins them by V1 along their length,
and drops a stack from M2 to the M9 strap of each rail's net every 5 um
(straps 0.8 um wide at a 5 um pitch per net). doc/plan.rst ("Power grid")
derives the pitch from the rail and via resistances. The floorplan database
with the new grid was streamed to GDS and run through the kit's deck before
placement (``signoff run ... -D flow=build/fpdrc --only drc``, folder
fpdrc_r12, 77 of 384 windows): no marker outside the rules that stock blocks
break, and none on V1.S.3. The only failing item was gds/cells, because the
standard cells are not yet placed in that database.

The flow's vectorless analysis on the placement (SS, 121 mW, the whole power
on the M9 straps) read::

  VDD  Worstcase IR drop: 1.50e-02 V   Percentage drop  : 2.38 %
  VSS  Worstcase IR drop: 1.22e-02 V   Percentage drop  : 1.93 %

against 54.8 mV for the r10 grid on the same placement (r11).

Clock leaves and SRAM clock pins
--------------------------------

r10 failed the clock slew limit (81.5 ps at TT against 60) on the leaves of
the gated branches, where one BUFx12 drove up to 15 flops over 54 um, and on
SRAM clock pins that hung on leaves up to 60 um away. Smaller sink clusters
in the tree builder did not change those leaves (r11).

flow/clock_leaves.tcl, called from flow/post_cts.tcl, now splits every leaf
whose sinks and buffer spread over more than 30 um into groups of at most
20 um. Each group more than 10 um from the leaf buffer gets a copy of that
buffer at its centre, fed from the same net as the original, so the branch
keeps its number of levels. Each SRAM clock pin gets its own copy of the
nearest leaf buffer that clocks registers, placed beside the pin outside the
macro's halo::

  cts: u_checker/u_bank_a/u_macro/clk behind u_checker/u_lane1/delaybuf_55_clk_core_split_1, copy of u_checker/u_lane1/delaybuf_55_clk_core from 59.1 um away
  cts: 49 leaf nets split over 78 added leaf buffers, 2 leaf buffers moved

scripts/clock_report.tcl on the database after the tree (placement
parasitics, one corner per session)::

  corner   clock       regs    min ps   mean ps    max ps  skew ps   port    min ps    max ps   off ps  limit ps
  slow     clk_core   12458     284.8     415.9     500.5    215.7    353     396.7     461.8     45.8  47.0 pass
  typical  clk_core   12458     221.7     319.3     400.0    178.3    353     299.7     359.4     40.1  47.0 pass
  fast     clk_core   12458     187.4     266.1     346.1    158.7    353     247.0     304.5     38.3  47.0 pass
  corner     slew ps    over  worst pin
  typical       30.2       0  u_sample_input.skid_data[0][69]$_DFF_P_/CLK

The same script on r10's database after the tree read 111.6 ps at TT on 54
pins. The spread grew from 122 to 216 ps at SS because the SRAM clock pins now
sit one buffer below the level above their leaf (the earliest, the read clock
of ``u_primary_sums``, at 281 ps), and the port registers came within 1.2 ps
of the 47 ps window.

Hold
----

Sign-off times the D and SI pins of the scan flops in shift, where clk_cfg and
clk_core are one domain and the register-port crossings (``hold_write_data``
to ``access_write_data``) missed by up to 169 ps at SS. Two ways were open:
delay the clk_cfg tree by about 230 ps to clk_core's insertion, or add delay
cells on the crossing endpoints. Balancing the trees would turn the crossings
the other way (clk_core read data into clk_cfg registers, with clk_cfg's
100 ps hold uncertainty) from 229 ps of slack into misses of the same kind,
and a chain of delay cells tracks the buffer tree poorly across corners. The
crossings have 941 ps of max delay in func, so delay cells on them cost
nothing there. flow/shift_hold.tcl therefore repairs hold after the tree in a
session of its own with constraints/shift.sdc and scan_en free, at SS and FF::

  worst slack min -186.40
  [INFO RSZ-0046] Found 61 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 142 hold buffers.
  worst slack min 15.00

The flow's hold margin is now 15 ps. On r10 the flow repaired func hold to
+5.0 ps at global route, and sign-off read -4.5 ps at FF. Timing r10's routed
database with the flow's own libraries and sign-off's extraction of each
corner (read_spef -corner slow and fast in one session) gave -5.57 ps at FF
and -32.6 ps at SS, the latter on ``scan_in[4]`` to the first SI of its chain,
whose required time follows the mean clock arrival. So 10.6 ps went between
the global-route estimate and extraction at FF, and 1.1 ps between the flow's
libraries and sign-off's. The func repair after the tree then found 4,390
endpoints and added 4,439 delay cells (1,820 at 5 ps in r10).

Global route
------------

No overflow, M2 at 40.1% of its derated resource (52% below the original, from
the rails, the stacks and the 0.50 adjustment)::

  M2              451383        180789           40.05%             0 /  0 /  0
  M3              710410        229191           32.26%             0 /  0 /  0
  M4              726988        180711           24.86%             0 /  0 /  0
  M5              798762         77924            9.76%             0 /  0 /  0

The repair after global routing brought setup at SS from -25.3 to +0.23 ps
(the flow's timing; r10 went from -30.2 to +0.53 and signed off at +3.9) and
added 197 hold cells, for 74,550 cells and 57% utilization. Timed again with
placement parasitics and each mode's constraints as sign-off reads them
(scan_en held), hold was +25.3 ps at SS and +9.5 ps at FF in func, and
+37.8 ps and +15.0 ps in shift, so detailed routing started.

Detailed route and sign-off
---------------------------

Detailed routing converged in eight iterations (19,481, 2,004, 1,141, 26, 8,
5, 5, 0) in 2 h 01 min on 12 threads, with a peak of 30.5 GB. Another routing
job shared the machine for most of that time, so the time is longer than
r10's 1 h 24 min. The flow's final report gave +15.6 ps setup at SS.

``signoff run signoff/lunella_rsp.toml -j 12`` (folder full_r12, 37 min) ended
``SIGNOFF FAIL`` only because the four pending rows of r10 had nothing left to
fail under them and the recorded figures of r10 no longer matched::

  FAIL  slack        36 of 39 items passed, 358 s
          fail pending/hold/func/*: nothing fails under the pending row lunella_rsp:slack:hold/func/*: remove the row
  FAIL  clocks       16 of 17 items passed, 870 s
          fail pending/slew/*: nothing fails under the pending row lunella_rsp:clocks:slew/*: remove the row
  FAIL  ir           2 of 3 items passed, 1839 s
          fail pending/drop/*: nothing fails under the pending row lunella_rsp:ir:drop/*: remove the row
  FAIL  drc          3 of 4 items passed, 2072 s
          fail pending/rule/V1.S.3: nothing fails under the pending row lunella_rsp:drc:rule/V1.S.3: remove the row
  FAIL  record       15 of 17 items passed, 0 s
          fail hold_slack_ns: 0.002789, recorded as -0.16914 (within 0.0188)

The rows were removed and the run was repeated with ``--record`` (folder
full_r12_record, 43 min while CI ran beside it), which is the signed-off
run::

  PASS  slack        36 of 36 items passed, 496 s
  PASS  clocks       16 of 16 items passed, 932 s
  PASS  ir           2 of 2 items passed, 1788 s
  SIGNOFF PASS lunella_rsp: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================== ====================== =======================
figure (sign-off, extracted)    r10                    r12
=============================== ====================== =======================
setup func SS / TT / FF         +3.9 / +160 / +214 ps  +15.6 / +166 / +226 ps
setup shift SS / TT / FF        +528 / +667 / +742 ps  +325 / +532 / +648 ps
hold func SS / TT / FF          -20.1 / -8.3 / -4.5 ps +16.7 / +10.5 / +2.8 ps
hold shift SS / TT / FF         -169 / -134 / -119 ps  +16.7 / +10.5 / +2.8 ps
clock-pin slew at TT            81.5 ps                30.5 ps
clk_core insertion at SS (mean) 358 ps                 364 ps
IR drop VDD / VSS               3.17 / 3.03%           1.93 / 1.31%
DRC markers judged              52 (V1.S.3)            0
power at TT, workload           60.9 mW                61.6 mW
final cells                     71,572                 74,550
utilization after routing       55.9%                  56.8%
wire length                     421,122 um             423,993 um
=============================== ====================== =======================

TNS is 0 in every mode and corner. The worst hold in both modes is the same
endpoint, so the shift repair left no shift-only path behind. The port
registers lie within 39.1 ps of clk_core's mean arrival at SS (28.7 at TT,
23.3 at FF, scripts/clock_report.tcl on the routed database), against 47 ps.
Hold at FF has 2.8 ps, so the 15 ps margin lost 12.2 ps from global route to
sign-off at FF here.

scripts/check_views.py on r12's views fails on six arcs: the clock-to-output
of ``fault`` reads 6.1 to 8.2 ps later in flat timing than in the Liberty
model, against its 5 ps tolerance, because the model lumps the port net's
18 fF onto its driver. Setup and hold agree within 0.01 ps, and the LEF and
SDC checks pass.

Unchecked or open
-----------------

* The flow's grid has no antenna rules to meet (the kit has none).
* IR drop and power rest on the SRAMs' typical Liberty power raised to the
  stated figures, so they are estimates.
* The 49,850 DRC markers in 17 rules that stock blocks also break are not
  judged by sign-off; the deck ran on 77 of 384 windows.
* Placed cells stay 32% above the estimate of 50,000 (signoff/pending).

ECO stage
---------

r12 left no violation, so it needed no ECO. The ECO stage (``make eco``,
flow/eco.tcl with the edits listed in flow/eco_list.tcl, its own database in
the ``eco`` variant) was tried on r10's routed database with a hold repair in
func at FF and one delay cell on the SI pin that ``scan_in[4]`` reaches
(build/eco_work). Rerouting only the changed nets met about 700,000
violations in the first iteration, as in r10e. With every wire removed and
the block routed again from its guides, iteration 0 left 18,194 violations,
about what a full route leaves, and the route had not finished when this
record was written. The stage is therefore not shown to work, and
flow/eco_list.tcl still holds that trial's edits.
