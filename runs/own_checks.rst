Project checks on r10
=====================

The project's own scripts cover what ``signoff`` does not measure. Each ran on
the final database or netlist of r10 and once on a damaged input, on which it
failed.

==================== ============================== ============ ===========================================
script               what it holds                  r10          damaged input, outcome
==================== ============================== ============ ===========================================
scan_shift.py        a shift through every chain    pass (6 min) two swapped flops, a cut SI and swapped SI
                     with the order of                           nets in the placed netlist of r03: fail
                     scan_chains.txt
fourstate.py         no unknown control output      pass, RTL    cfg_ack driven from a cut net in a copy of
                     after reset, every access      and netlist  the final netlist: fail, 1,762 unknown
                     acknowledged (Icarus)                       edges and 13 accesses without acknowledge
check_floorplan.py   utilization, outline, macro    pass (0      MAX_ROUTING_LAYER = M8 in a copy of the
                     row and orientation, pin       misses)      configuration, and two sample pins swapped
                     sides and order, layers,                    in a copy of the database: fail
                     chains, SLVT
check_cells.py       cell counts, scan and gating   fail on the  the placed count itself fails
                     shares, SLVT share             placed count
clock_report.tcl     insertion delay and skew per   pass         one port register of sample_tdata moved
                     corner, port registers near                 onto the clk_core port net: fail, 342 ps
                     the mean arrival                            from the mean at SS against 47
==================== ============================== ============ ===========================================

clock_report.tcl on r10, parasitics extracted from the routed database, one
session a corner::

  corner clock       regs    min ps   mean ps    max ps  skew ps   port    min ps    max ps   off ps  limit ps
  slow   clk_cfg       82     128.0     129.0     130.3      2.3     79     128.0     130.3      1.2  200.0 pass
  slow   clk_core   12458     295.8     358.0     439.7    143.9    353     333.7     396.8     38.8  47.0 pass
  fast   clk_core   12458     180.2     214.3     280.2    100.0    353     200.5     238.0     23.7  47.0 pass
  fast   clk_cfg       82      74.3      75.9      77.5      3.2     79      74.3      77.5      1.6  200.0 pass

The damaged inputs are built by hand outside the repository and are not kept.
