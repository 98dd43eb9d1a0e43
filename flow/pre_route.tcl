# repair margins at global route
# The stage's own repair keeps the setup margin of the tree stage and repairs hold at the
# smallest class margin. flow/route_hold.tcl then repairs the classes with larger margins.
set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_MARGIN_SI_LEAF)

source [file join [file dirname [info script]] scan_enable_tree.tcl]

# hold delay cells
# The route step bars DONT_USE_CELLS again right after this hook, and the platform's *xp*
# pattern takes the HB delay cells with it. The list is written out here without them, so
# that the hold repair after global routing keeps the cells that clock_tree.tcl freed.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    set name [get_name $cell]
    if {![string match HB* $name]} { lappend barred $name }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]

# global-route capacity
# With the platform's 0.25 on every layer, the first detailed route of r09 put 70% of its wire
# on M2 and M3 (M5 4.5%, M7 0.1% of their global-route capacity used) and most of its 19,347
# violations after iteration 0 were M2 end-of-line, spacing and shorts beside cell pins. Less
# M2 and M3 capacity sends longer wires to M4 to M7 and leaves M2 to pin access.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
