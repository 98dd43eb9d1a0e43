r10: first full pass to GDS and the first whole sign-off run
=============================================================

``make final`` ran from synthesis on the RTL of ee0eb04 with the flow of
00b9146, on 12 threads (build folder build/flow). Two changes came from r08 and
r09.

Scan chains are now ordered by leaf clock net inside each stripe. In r08 a
chain went from flop to flop by location alone, so it hopped between branches
of the tree 5,726 times, and each such hop needed delay cells for hold. With
the flops of a branch kept together, the chains hop 315 times::

  scan: 315 hops between clock branches over all chains
  scan: 12527 flops in 8 chains, lengths 1566 1566 1566 1566 1566 1566 1566 1565, spread 0.1%, 1 lockup latches, 8 ties removed

The chains' own wire grew from 18.4 to 38.0 mm (flop to flop, Manhattan,
measured on the placement of r09). scripts/scan_shift.py passed on the
netlist after the tree (7 min).

In r09 the first detailed-route iteration left 19,347 violations, most of
them end-of-line, spacing and shorts on M2 beside cell pins, while global
routing had used only 4.5% of M5 and 0.1% of M7. The global-route capacity of
M2 and M3 is now reduced (adjustments 0.50, 0.40 and 0.20 above, against 0.25
on every layer), which moves long wires to M4 to M6.

================================= ============ ============
figure                            r08 / r09    r10
================================= ============ ============
synthesized cells                 68,437       68,375
placed cells                      66,259       66,214
placed WNS at SS                  +23.1 ps     +29.2 ps
hold cells after the tree         4,236        1,820
setup / hold after the tree       +0.7 / +4.4  +0.5 / +3.2 ps
global route M2 / M3 / M4 / M5    31 / 26 / 16 / 4.5% 38 / 32 / 22 / 8.5%
violations after iteration 0      19,347       18,198
violations after iteration 1      about 14,000 1,141
detailed route                    not finished 0 violations, 1 h 24 min
================================= ============ ============

Detailed routing converged in seven iterations (18,198, 1,141, 576, 17, 8, 8,
0), peak memory 20.7 GB. The flow's final report gave +3.88 ps setup at SS with
TNS 0.

Sign-off
--------

``signoff run signoff/lunella_rsp.toml -j 12 --record`` on this database
(folder full_r10, 28 minutes) ended ``SIGNOFF FAIL``: 23 checks passed and
structure, ir, drc, slack and clocks failed::

  FAIL  structure    fail constant_output: 2 constant outputs not listed under [[allow]]: detection_tdata[61], detection_tdata[62]
  FAIL  slack        fail hold/func/SS: -0.020124 ns, scan_in[4] to u_spectrum_output/g_entry[0].entry_data[43]$_DFF_P_/SI
                     fail hold/func/FF: -0.004509 ns, u_primary/capture_b[53]$_DFF_P_/QN to u_primary/hold_word[53]$_DFF_P_/D; 21 of 26132 endpoints miss
                     fail hold/shift/SS: -0.16914 ns, u_register_port.hold_write_data[8]$_DFF_P_/QN to access_write_data[8]$_DFF_P_/D; 46 of 26171 endpoints miss
                     fail hold/shift/FF: -0.11932 ns, same path; 90 of 26171 endpoints miss
                     fail output_hold/shift/FF: -0.000426 ns, rst_cfg_n to cfg_ack
  FAIL  clocks       fail slew/func/TT: 81.46 ps (at most 60), u_primary/beat_data[15]$_DFF_P_/CLK; 38 of 12532 pins over
  FAIL  ir           fail drop/VSS: 3.027 % (at most 2.5), 21.2 mV
                     fail drop/VDD: 3.1744 % (at most 2.5), 22.2 mV
  FAIL  drc          fail rule/V1.S.3: 52 of 'Min. corner-to-corner spacing between two V1 instances'; stock blocks have none

The rtl check now passes (it had failed on the netlist of r08), and so do
equiv, gatesim (24 of 24), lvs, routing, power, bench, coverage, mutants and
the timing groups other than slack and clocks. Setup is met in both modes at
every corner (+3.9 ps at SS in func).

Causes
------

Bits 62:61 of the detection beat are zero by the beat format, so the two
constant outputs are listed under ``[[allow]]`` with that reason.

The hold misses are of two kinds. In func, 21 paths at FF and one scan input
at SS miss by 4.5 to 20 ps: the flow repaired hold with a 5 ps margin against
its own timing. In shift, sign-off times the D pins of scan flops although
scan_en is 1, and there the register port crossings (``hold_*`` to
``access_*``), the reset inputs and ``cfg_ack`` miss, because func leaves them
untimed for hold and the flow repaired only func. In the flow's own timing the
case analysis on scan_en turns those D checks off, so they show only with
scan_en left free.

The clock slew misses are on leaf nets of the gated branches, for example 15
sinks over 54 um driven by one BUFx12, where the wire alone adds 26.6 ps of
delay at TT, and on the leaves that post_cts.tcl hangs the SRAM clock pins on,
up to 60 um from their driver. A tree built from the same placement with sink
clusters of at most 20 um and 12 sinks (r11, stopped after the tree) kept the
same leaf nets in the gated branches: at TT with placement parasitics the worst
register clock slew went from 111.6 to 106.7 ps, with 54 pins over 60 ps in
both. The leaf nets of the gated branches and the SRAM hook-ups need buffers
of their own near their sinks.

The drop comes from the grid below M8: M1 rails alone, fed by one M1-to-M9 via
stack every 10 um per net. The same placement with the rails doubled on M2 and a
stack every 5 um per net gave 15.0 mV instead of 54.8 mV in the flow's
vectorless analysis at the slow corner (121 mW). All 52 V1.S.3 markers lie
0.20 to 0.35 um east of an M9 strap's edge, where the stacks come down to M1,
and none elsewhere. That ties them to the grid, most likely to the stacks' V1
cuts beside the router's own V1 cuts, but the shapes at the markers were not
inspected. The grid change needs a new floorplan and a full route, which did
not fit in this pass. A probe with that grid (r11, stopped at global routing)
placed exactly as r10 and routed globally without overflow: the M2 rails take
15% of the M2 resource, and M2 use rose from 38.3% to 39.9%.

Hold repair on the routed database (r10e)
-----------------------------------------

An ECO script read the routed database, extracted its parasitics for both
corners, read constraints/shift.sdc with scan_en left free, and ran
``repair_timing -hold -hold_margin 10`` with the HB cells usable::

  [INFO RSZ-0046] Found 865 endpoints with hold violations.
  0 | ... | -169.142 | -6353.551 | access_write_data[8]$_DFF_P_/D
  eco: 835 cells added, 1661 nets to route again

The new cells were legalized with every old cell locked, and the wires of the
1,661 changed nets were removed. The router, given guides for the changed nets
only, still counted 705,478 violations at 30% of its first iteration, about
one for each via of the existing wiring, so the run was stopped and the
database was not kept. The same repair placed before detailed routing, after
the global-route repair, avoids rerouting a routed block. Func setup after
such a repair was not checked.

Project checks
--------------

On the final database of r10: scripts/scan_shift.py passed on the final
netlist (8 chains, 1,565 to 1,566 flops, no bit wrong, 6 min),
scripts/fourstate.py passed on the RTL and on the final netlist (no control
output unknown after reset, 35 s), scripts/check_floorplan.py passed on the
placed database, and scripts/clock_report.tcl passed::

  corner clock       regs    min ps   mean ps    max ps  skew ps   port    min ps    max ps   off ps  limit ps
  slow   clk_core   12458     295.8     358.0     439.7    143.9    353     333.7     396.8     38.8  47.0 pass
  fast   clk_core   12458     180.2     214.3     280.2    100.0    353     200.5     238.0     23.7  47.0 pass

scripts/check_cells.py fails only on the placed cell count (66,214 against
40,000 to 60,000), which stands in signoff/pending. The SLVT share is 13.4% of
the 71,522 final cells.
