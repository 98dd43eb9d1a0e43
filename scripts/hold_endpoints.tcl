# Hold slack of every timed endpoint, one line each: endpoint pin, startpoint pin, launch and
# capture clock, slack in ps.
#
# HOLD_ENDPOINTS_ODB      database to read
# HOLD_ENDPOINTS_MODE     func or shift (constraints/MODE.sdc)
# HOLD_ENDPOINTS_RC       placement or global_route: the flow's estimate, with the slow and
#                         the fast corner loaded as the flow's repairs load them;
#                         spef: extracted parasitics at one corner
# HOLD_ENDPOINTS_CORNER   SS, TT or FF (spef only)
# HOLD_ENDPOINTS_SPEF     parasitics file (spef only)
# HOLD_ENDPOINTS_SDC      constraints for the flow's estimate (default constraints/MODE.sdc):
#                         the SDC that a stage wrote, whose port delays name the reference
#                         pin that the stage chose
# HOLD_ENDPOINTS_REREAD   1: read the SDC again once the estimate is in place, as the tree
#                         stage and the shift session of release 1.3 do
# HOLD_ENDPOINTS_OUT      output file
#
# The port delays refer to the register clock pin that arrives nearest the mean when the SDC
# is read (at_mean_arrival), so sign-off's order is kept: extracted parasitics first, then
# the SDC. The flow reads its SDC before it estimates, and so does this script.
# In shift the flow's repair frees scan_en (flow/shift_hold.tcl), and so does this script for
# the flow's estimate, so that the D pins are timed as the flow timed them. With extracted
# parasitics the mode is read as sign-off reads it.
set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} {
    puts "hold_endpoints: FAIL: $name is not set"
    exit 1
  }
  return $default
}

set odb [setting HOLD_ENDPOINTS_ODB]
set mode [setting HOLD_ENDPOINTS_MODE]
set rc [setting HOLD_ENDPOINTS_RC]
set out [setting HOLD_ENDPOINTS_OUT]
if {$mode ni {func shift} || $rc ni {placement global_route spef}} {
  puts "hold_endpoints: FAIL: mode $mode or parasitics $rc unknown"
  exit 1
}
foreach file [list $odb constraints/$mode.sdc] {
  if {![file exists $file]} {
    puts "hold_endpoints: FAIL: no file $file"
    exit 1
  }
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
proc corner_libs {process} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
      if {![llength $found]} {
        puts "hold_endpoints: FAIL: no $group $vt library at $process"
        exit 1
      }
      lappend files [lindex $found 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} { lappend files $::lib_dir/$macro.lib }
  return $files
}

if {$rc eq "spef"} {
  set corner [setting HOLD_ENDPOINTS_CORNER]
  set spef [setting HOLD_ENDPOINTS_SPEF]
  if {![file exists $spef]} {
    puts "hold_endpoints: FAIL: no parasitics $spef"
    exit 1
  }
  # In shift the ICG's test enable is held at 1, and the clock arc's condition (ENA or SE)
  # then passes no rising edge in OpenSTA. A run-time copy of each SEQ library without that
  # condition on the CLK to GCLK arc times the gated registers, as sign-off does.
  set lib_copy [file rootname $out].liberty
  file mkdir $lib_copy
  foreach lib [corner_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy [file join $lib_copy [file rootname [file tail $lib]]]
      if {[file extension $lib] eq ".gz"} {
        set text [exec gzip -dc $lib]
      } else {
        set handle [open $lib]
        set text [read $handle]
        close $handle
      }
      set removed [regsub -all {(timing_type : combinational_(?:rise|fall);\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
        $text {\1} text]
      if {[string match *SEQ_*VT* [file tail $lib]] && $removed == 0} {
        puts "hold_endpoints: FAIL: no ICG clock-arc condition in $lib"
        exit 1
      }
      set handle [open $copy w]
      puts -nonewline $handle $text
      close $handle
      set lib $copy
    }
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach lib [corner_libs $process] { read_liberty -corner $corner $lib }
  }
}
read_db $odb

set ::clock_tree_built 1
if {$rc eq "spef"} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  read_sdc constraints/$mode.sdc
} else {
  set sdc [setting HOLD_ENDPOINTS_SDC constraints/$mode.sdc]
  if {![file exists $sdc]} {
    puts "hold_endpoints: FAIL: no file $sdc"
    exit 1
  }
  read_sdc $sdc
  if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$rc eq "placement"} {
    estimate_parasitics -placement
  } else {
    # the routing guides that the global-route stage stored in the database
    if {![grt::have_routes]} {
      puts "hold_endpoints: FAIL: $odb holds no global route"
      exit 1
    }
    estimate_parasitics -global_routing
  }
  if {[setting HOLD_ENDPOINTS_REREAD 0]} {
    read_sdc $sdc
    if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
  }
}

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $paths]} {
  puts "hold_endpoints: FAIL: no hold path"
  exit 1
}
set file [open $out w]
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch [expr {$launch eq "" ? "-" : [get_full_name $launch]}]
  set capture [expr {$capture eq "" ? "-" : [get_full_name $capture]}]
  puts $file [format "%s %s %s %s %.2f" $end $start $launch $capture [get_property $path slack]]
}
close $file
puts "hold_endpoints: [llength $paths] endpoints, $mode, $rc, in $out"
