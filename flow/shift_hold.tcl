source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# shift constraints with scan_en free
# Sign-off times the D and SI pins of the scan flops in shift, where clk_cfg and clk_core are
# one domain. With scan_en held at 1 the Liberty conditions leave the D pins untimed, so the
# case is taken off for the repair.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# The port delays refer to the register nearest the mean arrival when the SDC is read, so
# it is read again with the parasitics in place, as in the tree stage.
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]

report_worst_slack -min

# hold delay cells
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]

# hold by path class (flow/hold_repair.tcl); setup in shift has 5 ns and no margin is kept
source [file join [file dirname [info script]] hold_repair.tcl]
repair_hold_by_class 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min

global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
