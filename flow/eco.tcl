source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]

# list vocabulary
set rounds {}
proc eco_round {mode corners} {
  lappend ::rounds [dict create mode $mode corners $corners steps {}]
}
proc add_step {args} {
  if {![llength $::rounds]} { error "eco: [lindex $args 0] comes before the first eco_round" }
  set round [lindex $::rounds end]
  dict lappend round steps $args
  lset ::rounds end $round
}
proc hold_repair {margin {setup_margin 0}} { add_step hold_repair $margin $setup_margin }
proc buffer_pins {cell pins {location {}}} { add_step buffer_pins $cell $pins $location }
proc buffer_port {cell port} { add_step buffer_port $cell $port }
proc reroute_nets {nets} { add_step reroute_nets $nets }
source $::env(ECO_LIST)

set number $::env(ECO_ROUND)
if {$number < 1 || $number > [llength $rounds]} {
  error "eco: round $number, but $::env(ECO_LIST) has [llength $rounds]"
}
set round [lindex $rounds [expr {$number - 1}]]
set mode [dict get $round mode]
set corners [dict get $round corners]
set sdc constraints/$mode.sdc
if {![file exists $sdc]} { error "eco: no constraints for mode $mode ($sdc)" }
if {$number == 1} {
  set input $::env(ECO_FROM)/6_final.odb
} else {
  set input $::env(RESULTS_DIR)/6_eco_[expr {$number - 1}].odb
}
set output $::env(RESULTS_DIR)/6_eco_$number.odb
puts "eco: round $number of [llength $rounds], $mode at $corners, from $input"

# libraries of the round's corners
set ::env(CORNERS) $corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X

# parasitics of the input
# Extraction rewrites the wires of every net it orders, and the router then finds the pins of
# those nets unconnected and thousands of violations in its first iteration. The session
# therefore never extracts before its route: it reads the SPEF that the final report wrote for
# the input, or the one that the round before wrote, and ECO_SPEF (corner and file pairs) can
# name others.
if {$number == 1 && [env_var_exists_and_non_empty ECO_SPEF]} {
  set spef_files [dict create {*}$::env(ECO_SPEF)]
} elseif {$number == 1} {
  set spef_files {}
  foreach corner $corners { dict set spef_files $corner $::env(ECO_FROM)/6_final.spef }
} else {
  set spef_files {}
  foreach corner $corners { dict set spef_files $corner $::env(RESULTS_DIR)/6_eco_[expr {$number - 1}].spef }
}
foreach corner $corners {
  if {![dict exists $spef_files $corner]} { error "eco: no parasitics for corner $corner" }
  if {![file exists [dict get $spef_files $corner]]} { error "eco: no file [dict get $spef_files $corner]" }
  read_spef -corner $corner [dict get $spef_files $corner]
}

# constraints
# The port delays count from the mean clock arrival at the registers, which the SDC finds
# when it is read, so the parasitics are read before it and again after its set_load.
set ::clock_tree_built 1
read_sdc $sdc
foreach corner $corners { read_spef -corner $corner [dict get $spef_files $corner] }
# Sign-off times the D pins of the scan flops in shift. The case analysis on scan_en turns
# those checks off in OpenSTA, so it is taken off for the repair.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  # Sign-off holds scan_en in both modes, so the scan-enable pins that freeing it times are
  # left out of the repair.
  set scan_enable_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend scan_enable_pins [sta::find_pin "[$inst getName]/SE"] }
  }
  set_false_path -hold -to $scan_enable_pins
  puts "eco: [llength $scan_enable_pins] scan-enable pins left out of the hold repair"
}

set buffered_ports {}
foreach step [dict get $round steps] {
  if {[lindex $step 0] eq "buffer_port"} { lappend buffered_ports [lindex $step 2] }
}

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns -min
foreach port $buffered_ports { report_checks -to [get_ports $port] -fields {slew cap} -digits 1 }

# hold delay cells
# The platform bars every *xp* cell, the HB delay cells with them.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]

remove_fillers

# state before the edits
proc instance_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  lsort $pins
}
array set state_before {}
foreach inst [$block getInsts] { set state_before([$inst getName]) [instance_state $inst] }
array set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [net_pins $net]
}

# global-route capacity as in the route stage (flow/pre_route.tcl)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# edits
set reroute {}
set buffers 0
foreach step [dict get $round steps] {
  set arguments [lassign $step kind]
  switch $kind {
    hold_repair {
      lassign $arguments margin setup_margin
      repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
    }
    buffer_pins {
      lassign $arguments cell names location
      set pins {}
      foreach name $names {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} { error "eco: pin $name not found" }
        lappend pins $pin
      }
      # Without -buffer_name the single-load insertion crashes in makeNewInstName (signal 11).
      set place [expr {[llength $location] ? [list -location $location] : {}}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins {*}$place \
        -buffer_name eco${number}_buffer_[incr buffers] -net_name eco${number}_net_$buffers]
      puts "eco: [get_full_name $buffer] ($cell) ahead of $names $location"
    }
    buffer_port {
      lassign $arguments cell name
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} { error "eco: no output port $name" }
      set internal_name eco${number}_net_[incr buffers]

      # The buffer goes to the core edge in line with the pin, so that the port net is short
      # and the long wire lies ahead of the buffer, inside the timing model's internal delay.
      set pin [$bterm getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
      set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
      set micron [$block getDbUnitsPerMicron]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_ports $name] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name eco${number}_buffer_$buffers -net_name $internal_name]

      # The port keeps a net of its own name, and the new net lies between the old driver and
      # the buffer.
      set outer_net [$bterm getNet]
      if {[$outer_net getName] ne $name} {
        set inner_net [$block findNet $name]
        $inner_net rename ${internal_name}_driver
        $outer_net rename $name
        [$block findNet ${internal_name}_driver] rename $internal_name
      }
      puts "eco: [get_full_name $buffer] ($cell) drives port $name at ([expr {double($x) / $micron}], [expr {double($y) / $micron}]) um"
    }
    reroute_nets {
      lappend reroute {*}[lindex $arguments 0]
    }
  }
}

# legalization
# Cells from before the edits are locked, so that only new and resized cells move and the
# wires of every other net stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists state_before($name)] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex $state_before($name) 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets to route again
set added 0
set resized 0
set moved 0
array set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists state_before($name)]} {
    incr added
  } elseif {[lindex $state_before($name) 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$state_before($name) ne [instance_state $inst]} {
    incr moved
  } else {
    continue
  }
  set changed_insts($name) 1
}
set changed_nets {}
array set pattern_used {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
  foreach pattern $reroute {
    if {$name eq $pattern || [string match $pattern $name]} {
      set changed 1
      set pattern_used($pattern) 1
    }
  }
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[info exists changed_insts([[$iterm getInst] getName])]} { set changed 1; break }
    }
  }
  if {!$changed} continue
  lappend changed_nets $net
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach pattern $reroute {
  if {![info exists pattern_used($pattern)]} { error "eco: reroute_nets $pattern matches no net" }
}
puts "eco: $added cells added, $resized resized, $moved moved, [llength $changed_nets] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_${number}_congestion.rpt

foreach net $changed_nets {
  if {[$net getTermCount] > 1 && ![llength [$net getGuides]]} {
    error "eco: net [$net getName] has no route guide"
  }
}

# detailed route
# A round that changed no net keeps the input's wiring, which its own round checked.
# Read back from a database, the tapered vias at the pins of a net with a non-default rule
# count as spacing violations against its own rule, and the router then rips up that net and
# its neighbours. The rules come off the routed nets for the route and go back after it. Their
# widths are the default ones, so the shapes do not depend on them.
set violations 0
if {[llength $changed_nets]} {
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
  puts "eco: non-default rule off [expr {[llength $rules] / 2}] routed nets for the route"

  # The first iteration can rip up an unchanged net next to a marker and then stop on one of
  # its pins that this session's pin access left without an access point (DRT-1231). That
  # net's wire is removed as well, and the route starts again.
  set log $::env(LOG_DIR)/6_eco_${number}.log
  set retries 0
  while {[catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_${number}_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 1 -verbose 1
  } message]} {
    flush stdout
    set file [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins] || [incr retries] > 5} { error "eco: detailed route failed: $message" }
    set pin_name [lindex $pins end]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for $pin_name" }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[lsearch -exact $changed_nets $net] >= 0} { error "eco: $pin_name of a rerouted net has no access point" }
    puts "eco: route again with the wire of [$net getName] removed too ($pin_name had no access point)"
    odb::dbWire_destroy [$net getWire]
    lappend changed_nets $net
  }
  set violations [detailed_route_num_drvs]
  foreach {net rule} $rules { $net setNonDefaultRule $rule }
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# checks
foreach inst [$block getInsts] {
  if {[info exists state_before([$inst getName])]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/6_eco_${number}_failed.odb
  error "eco: $violations routing violations remain"
}
if {![design_is_routed -verbose]} { error "eco: nets are left unrouted" }

write_db $output

# timing after the round
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco_$number.spef
write_spef $spef
foreach corner $corners { read_spef -corner $corner $spef }
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns -min
foreach port $buffered_ports { report_checks -to [get_ports $port] -fields {slew cap} -digits 1 }

set status [open /proc/[pid]/status]
set peak [lindex [regexp -inline {VmHWM:\s+(\d+)} [read $status]] 1]
close $status
puts [format "eco: round %d took %d min, peak memory %.1f GB" $number \
  [expr {([clock seconds] - $started) / 60}] [expr {$peak / 1048576.0}]]
