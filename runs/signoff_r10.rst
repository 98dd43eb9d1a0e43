Sign-off run on r10
===================

``signoff run signoff/lunella_rsp.toml -j 12 --record`` ran on the routed
database and GDS of r10 (RTL of ee0eb04, flow of 00b9146) in folder
full_r10b, 24 minutes, after the two constant outputs were listed under
``[[allow]]`` (the first run, full_r10, failed structure on them and was
otherwise the same). runs/signoff.csv is the record of this run. Summary::

  PASS  lock, grid, placement, size, structure, design, macros, crossings,
        electrical, parasitics, corners, bench, coverage, equiv, lvs,
        exceptions, constrained, sdc, power, routing, gatesim, mutants, rtl, goals
  OPEN  slack        29 of 36 items passed
  OPEN  clocks       14 of 16 items passed
  OPEN  ir           0 of 2 items passed
  OPEN  drc          3 of 4 items passed
  N/A   frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN lunella_rsp (not signed off): 24 passed; open: ir, drc, slack, clocks

Every open item stands in signoff/pending with its figure and cause, and
runs/r10_full_pass.rst gives the diagnosis.

Timing
------

=========== ========== ========== ========================================
mode, corner setup WNS  hold WNS   hold misses
=========== ========== ========== ========================================
func SS      +3.9 ps    -20.1 ps   1 (scan_in[4] to an SI pin)
func TT      +160 ps    -8.3 ps    1 (the same)
func FF      +214 ps    -4.5 ps    21 (capture_b to hold_word), TNS -42.8 ps
shift SS     +528 ps    -169.1 ps  46, TNS -6.35 ns
shift TT     +667 ps    -134.4 ps  46
shift FF     +742 ps    -119.3 ps  90, and cfg_ack -0.4 ps as an output
=========== ========== ========== ========================================

The worst setup paths at SS in func run from the registered coefficient word
to the lane products, the path that the plan names as a risk::

  +3.9 ps  u_lockstep_control/checker_coefficient[12] to u_checker/u_lane0/product_2[62]
  +8.5 ps  u_lockstep_control/checker_coefficient[12] to u_checker/u_lane0/product_0[27]
  +15.5 ps primary_coefficient[39] to u_primary/u_lane0/product_1[22]

The worst hold path in shift at SS is the register port crossing::

  -169.1 ps u_register_port.hold_write_data[8]/QN to access_write_data[8]/D

Clock latency at SS is 358 ps (mean at the registers), the skew figure 119 ps
and the port skew 50 ps.

Congestion
----------

Global routing of r10 had no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              530808        203404           38.32%             0 /  0 /  0
  M3              730185        234359           32.10%             0 /  0 /  0
  M4              734668        160971           21.91%             0 /  0 /  0
  M5              821137         70155            8.54%             0 /  0 /  0
  M6              739993         67842            9.17%             0 /  0 /  0
  M7              721286           824            0.11%             0 /  0 /  0
  Total          4278077        737555           17.24%             0 /  0 /  0

The detailed route ended with 0 violations and 421,122 um of signal wire
(M2 110,627, M3 140,690, M4 93,657, M5 37,305, M6 38,356, M7 487 um) and
705,592 vias. runs/layout.png is the routed database.

Power and drop
--------------

The workload gives 60.9 mW at TT: 35.4 mW macros, 10.1 mW combinational,
8.2 mW sequential and 7.2 mW clock, with 1.2 mW of leakage among them. The drop at that power is
22.2 mV (3.17%) on VDD and 21.2 mV (3.03%) on VSS, fed from the M9 straps.
