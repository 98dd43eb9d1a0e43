Partial sign-off runs
=====================

These partial runs came before the first whole run (runs/signoff_r10.rst).
They were made with ``--only`` or ``--early``, each into its own folder under
build/signoff/.

Function checks on the RTL of 9a48d94 (folder function_r1)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 25 s
  PASS  bench        16 of 16 items passed, 294 s
  PASS  coverage     3 of 3 items passed, 298 s
  PASS  mutants      2 of 2 items passed, 632 s

Early run on the placed database of r08 (folder early_final)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 21 s
  PASS  exceptions   3 of 3 items passed, 321 s
  PASS  constrained  19 of 19 items passed, 322 s
  PASS  sdc          21 of 21 items passed, 322 s
  SIGNOFF PARTIAL lunella_rsp (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Logic checks on the netlist of r08 after the tree (folder logic_cts). The rtl
item is explained in the README: the RTL now drives detection_tdata[62:61] as
zero, and the check is to be run again on a layout of that RTL::

  PASS  size         2 of 2 items passed, 53 s
  PASS  structure    7 of 7 items passed, 57 s
  PASS  equiv        6 of 6 items passed, 163 s
  PASS  crossings    6 of 6 items passed, 178 s
  FAIL  rtl          6 of 7 items passed, 634 s
          fail random: 2 differences from the RTL in 64 random runs of 20000 cycles: detection_tdata[61] in cycle 0, detection_tdata[62] in cycle 0
