# hold by path class after global routing
# The global-route stage has repaired setup with the tree stage's margin and hold at the
# smallest class margin. The classes with larger margins are repaired here with global-route
# parasitics (flow/hold_repair.tcl), and the cells that moved are routed again.
source [file join [file dirname [info script]] hold_repair.tcl]
global_route -start_incremental
repair_hold_by_class $::env(TREE_SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_classes.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
