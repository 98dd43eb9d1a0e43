# Worst setup paths with extracted parasitics at one corner in func, one line each: slack,
# launch and capture clock-pin arrival in ps, startpoint and endpoint. The launch and capture
# arrivals give the branch that a path leaves and enters, for useful skew.
#
# SETUP_PATHS_ODB, SETUP_PATHS_SPEF, SETUP_PATHS_CORNER (SS, TT or FF), SETUP_PATHS_COUNT
# (endpoints, default 500), SETUP_PATHS_OUT
set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
foreach name {SETUP_PATHS_ODB SETUP_PATHS_SPEF SETUP_PATHS_CORNER SETUP_PATHS_OUT} {
  if {![info exists ::env($name)]} {
    puts "setup_paths: FAIL: $name is not set"
    exit 1
  }
}
set count [expr {[info exists ::env(SETUP_PATHS_COUNT)] ? $::env(SETUP_PATHS_COUNT) : 500}]
foreach file [list $::env(SETUP_PATHS_ODB) $::env(SETUP_PATHS_SPEF)] {
  if {![file exists $file]} {
    puts "setup_paths: FAIL: no file $file"
    exit 1
  }
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process $::env(SETUP_PATHS_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
    if {![llength $found]} {
      puts "setup_paths: FAIL: no $group $vt library at $process"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} { read_liberty $lib_dir/$macro.lib }
read_db $::env(SETUP_PATHS_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set spef $::env(SETUP_PATHS_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

proc clock_arrival {pin} {
  if {[$pin is_top_level_port]} { return - }
  set inst [get_full_name [$pin instance]]
  foreach name {CLK clk} {
    set found [sta::find_pin $inst/$name]
    if {$found ne "NULL" && $found ne ""} { return [format %.1f [get_property $found arrival_max_rise]] }
  }
  return -
}

set paths [find_timing_paths -path_delay max -from [get_clocks clk_core] -to [get_clocks clk_core] -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts "setup_paths: FAIL: no setup path"
  exit 1
}
puts "setup_paths: [llength $paths] paths found"
# The path ends belong to the search, which a pin's arrival query renews, so they are read
# out before any arrival is asked for.
set rows [lmap path $paths {
  list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]
}]
set file [open $::env(SETUP_PATHS_OUT) w]
foreach row $rows {
  lassign $row slack start end
  puts $file [format "%.2f %s %s %s %s" $slack [clock_arrival $start] [clock_arrival $end] \
    [get_full_name $start] [get_full_name $end]]
}
close $file
puts "setup_paths: [llength $paths] paths in $::env(SETUP_PATHS_OUT)"
