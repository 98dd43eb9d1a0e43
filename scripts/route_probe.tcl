# Reads a routed database as the ECO stage does and runs the router's own check on windows
# of it, then optionally a detailed route with nothing changed.
#   PROBE_ODB      routed database
#   PROBE_OUT      prefix of the reports and of the routed database
#   PROBE_WINDOWS  boxes in um, "x0 y0 x1 y1" each, separated by commas
#   PROBE_NDR      keep, or clear to take the non-default rules off the routed nets
#   PROBE_ROUTE    1 for a detailed route with no edit
#   PROBE_EXTRACT  1 to extract parasitics first, as the ECO stage of release 1.0 did
#   PROBE_THREADS  thread count
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set_thread_count $::env(PROBE_THREADS)
set out $::env(PROBE_OUT)
puts "probe: signal layers [$block getMinRoutingLayer]-[$block getMaxRoutingLayer],\
  clock layers [$block getMinLayerForClock]-[$block getMaxLayerForClock]"

if {$::env(PROBE_EXTRACT)} {
  foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_RVT_FF_nldm_*] { read_liberty $lib }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}

remove_fillers

# non-default rules
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} { lappend ndr_nets [list $net $rule] }
}
puts "probe: [llength $ndr_nets] nets with a non-default rule"
if {$::env(PROBE_NDR) eq "clear"} {
  foreach pair $ndr_nets { [lindex $pair 0] setNonDefaultRule NULL }
}

# check of the windows
set micron [$block getDbUnitsPerMicron]
set number 0
foreach window [split $::env(PROBE_WINDOWS) ,] {
  incr number
  set box [lmap value $window { expr {round($value * $micron)} }]
  set report $out.window_$number.rpt
  drt::check_drc -box $box -output_file $report
  set file [open $report]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "probe: window $number ($window um): $markers markers"
}

# route with no edit
if {$::env(PROBE_ROUTE)} {
  write_def $out.before.def
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $out.route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
  puts "probe: violations after the route [detailed_route_num_drvs]"
  if {$::env(PROBE_NDR) eq "clear"} {
    foreach pair $ndr_nets { [lindex $pair 0] setNonDefaultRule [lindex $pair 1] }
  }
  write_def $out.after.def
  write_db $out.odb
}

set status [open /proc/[pid]/status]
set peak [lindex [regexp -inline {VmHWM:\s+(\d+)} [read $status]] 1]
close $status
puts [format "probe: peak memory %.1f GB" [expr {$peak / 1048576.0}]]
