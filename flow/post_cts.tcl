source [file join [file dirname [info script]] clock_leaves.tcl]

# SRAM clocks onto the register tree
clock_hook_macros $::sram_clock_pins

# long leaves
# The gated branches end in leaves of up to 54 um behind one buffer, whose wire alone took
# the clock slew past 60 ps at TT in r10.
clock_split_leaves 30 20 10
detailed_placement

# constraints against the built tree
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# hold delay cells
# The platform bars every *xp* cell, the HB delay cells too. A hold fix with BUFx2 took
# 11,602 cells here, so the delay cells are freed for the repair.
unset_dont_use [get_lib_cells */HB*]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# supplies of the tree and repair buffers
global_connect
