set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set results [setting RESULTS_DIR $root/build/flow/results/asap7/lunella_rsp/base]
set odb [setting CLOCK_REPORT_ODB $results/6_final.odb]
set sdc [setting CLOCK_REPORT_SDC constraints/func.sdc]
set share [setting CLOCK_REPORT_SHARE 0.05]
set least_ps [setting CLOCK_REPORT_LEAST_PS 30]
set corner [setting CLOCK_REPORT_CORNER ""]
set slew_limit [setting CLOCK_REPORT_SLEW_PS 60]

# corners
# Each corner runs in an openroad session of its own, because with several corners loaded
# a clock's latency mixes them.
if {$corner eq ""} {
  set failed 0
  set rows {}
  set slews {}
  foreach corner {slow typical fast} {
    set ::env(CLOCK_REPORT_CORNER) $corner
    if {[catch {exec timeout 3600 openroad -no_init -no_splash -exit [info script] 2>@1} output]} {
      puts $output
      puts "clock_report: FAIL: the $corner session stopped"
      exit 1
    }
    set found 0
    foreach line [split $output "\n"] {
      if {[regexp {^ROW } $line]} { lappend rows [lrange $line 1 end]; incr found }
      if {[regexp {^SLEW } $line]} { lappend slews [lrange $line 1 end] }
      if {[regexp {^clock_report: } $line]} { puts $line }
    }
    if {$found == 0} {
      puts $output
      puts "clock_report: FAIL: the $corner session reported no clock"
      exit 1
    }
  }
  puts [format "%-8s %-9s %6s %9s %9s %9s %8s %6s %9s %9s %8s  %s" corner clock regs "min ps" "mean ps" "max ps" "skew ps" \
    "port" "min ps" "max ps" "off ps" "limit ps"]
  foreach row $rows {
    lassign $row corner clock count low mean high ports port_low port_high off limit
    set verdict [expr {$off > $limit ? "FAIL" : "pass"}]
    if {$off > $limit} { set failed 1 }
    puts [format "%-8s %-9s %6d %9.1f %9.1f %9.1f %8.1f %6d %9.1f %9.1f %8.1f  %.1f %s" $corner $clock $count $low $mean $high \
      [expr {$high - $low}] $ports $port_low $port_high $off $limit $verdict]
  }
  if {$failed} {
    puts "clock_report: FAIL: port registers lie further from their clock's mean arrival than the limit"
  }

  # clock-pin slew, judged at the typical corner
  if {[llength $slews] != 3} {
    puts "clock_report: FAIL: [llength $slews] of 3 corners reported a clock-pin slew"
    exit 1
  }
  puts [format "%-8s %9s %7s  %s" corner "slew ps" "over" "worst pin"]
  foreach row $slews {
    lassign $row corner worst over pin
    puts [format "%-8s %9.1f %7d  %s" $corner $worst $over $pin]
    if {$corner eq "typical" && $worst > $slew_limit} {
      puts "clock_report: FAIL: clock-pin slew $worst ps at the typical corner on $over pins (limit $slew_limit ps)"
      set failed 1
    }
  }
  if {$failed} { exit 1 }
  puts "clock_report: PASS"
  exit 0
}

# libraries of the corner
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # the kit ships two releases of SIMPLE_RVT_FF; the flow and sign-off read the older one
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
    if {![llength $files]} {
      puts "clock_report: FAIL: no $group $vt library at $process"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
if {![file exists $odb]} {
  puts "clock_report: FAIL: no database $odb"
  exit 1
}
read_db $odb
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    set view $lib_dir/[$master getName].lib
    if {![file exists $view]} {
      puts "clock_report: FAIL: no Liberty view for [$master getName]"
      exit 1
    }
    read_liberty $view
  }
}

# constraints and parasitics
# The SPEF is read after the SDC, because a load set after it is timed wrongly until then.
set ::clock_tree_built 1
read_sdc $sdc
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set spef [file rootname $odb].spef
if {!$routed} {
  if {![setting CLOCK_REPORT_ESTIMATE 0]} {
    puts "clock_report: FAIL: $odb is not routed; CLOCK_REPORT_ESTIMATE=1 takes placement parasitics"
    exit 1
  }
  puts "clock_report: note: $corner parasitics estimated from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} elseif {![file exists $spef]} {
  set spef $root/build/clock_report/[file tail [file rootname $odb]].spef
  file mkdir [file dirname $spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
}
if {$routed} { read_spef $spef }
set_propagated_clock [all_clocks]

# slew at every register clock pin
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  if {$slew > $slew_limit} { incr over }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts "SLEW $corner $worst_slew $over $worst_pin"

# arrival at every register
# The arrival is taken midway between the early and the late edge, in ps.
array set arrival {}
array set clock_of {}
foreach pin [sta::all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  set name [get_full_name [$pin instance]]
  set arrival($name) [expr {($early + $late) / 2.0}]
  set clock_of($name) [get_name [lindex $clocks 0]]
}

# port registers
# Registers whose D is timed from an input or whose output is timed to an output port, with
# the mode's case analysis. Clock ports start no such path.
array set at_port {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [[get_property $end endpoint] instance]]
  if {[info exists arrival($name)]} { set at_port($name) 1 }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  set name [get_full_name [$pin instance]]
  if {[info exists arrival($name)]} { set at_port($name) 1 }
}

# table rows
foreach clock [lsort [all_clocks]] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set times {}
  set port_times {}
  foreach name [array names clock_of] {
    if {$clock_of($name) ne $clock_name} continue
    lappend times $arrival($name)
    if {[info exists at_port($name)]} { lappend port_times $arrival($name) }
  }
  if {![llength $times]} {
    puts "clock_report: FAIL: $clock_name reaches no register at the $corner corner"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set limit [expr {max($share * $period, $least_ps)}]
  set off 0.0
  set port_low 0.0
  set port_high 0.0
  if {[llength $port_times]} {
    set port_low [tcl::mathfunc::min {*}$port_times]
    set port_high [tcl::mathfunc::max {*}$port_times]
    set off [expr {max($port_high - $mean, $mean - $port_low)}]
  }
  puts "ROW $corner $clock_name [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]\
    [llength $port_times] $port_low $port_high $off $limit"
}
