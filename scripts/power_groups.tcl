set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "power_groups: FAIL: $message"
  exit 1
}

set odb [setting POWER_ODB build/flow/results/asap7/lunella_rsp/base/6_final.odb]
set spef [setting POWER_SPEF [file rootname $odb].spef]
set activity [setting POWER_ACTIVITY build/signoff/release/activity/activity.tcl]
set config [setting POWER_CONFIG signoff/lunella_rsp.toml]
set work [setting POWER_WORK build/power_groups]
foreach {what file} [list database $odb parasitics $spef activity $activity configuration $config] {
  if {![file isfile $file]} { fail "no $what file $file" }
}
file mkdir $work

# typical libraries
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
    if {![llength $files]} { fail "no $group $vt library at TT" }
    read_liberty [lindex $files 0]
  }
}
read_db $odb

# SRAM views
# Each SRAM view is loaded from a copy whose clock-to-output arcs are combinational. OpenSTA
# carries no activity across a rising_edge arc of a cell without a flop model, so the read
# data nets and every pin behind them would otherwise stay at zero activity.
set macros {}
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    set name [$master getName]
    if {![file exists $lib_dir/$name.lib]} { fail "no Liberty view for $name" }
    set in [open $lib_dir/$name.lib]
    set text [read $in]
    close $in
    if {![regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]} {
      fail "$name has no rising_edge output arc to convert"
    }
    set out [open $work/$name.lib w]
    puts -nonewline $out $text
    close $out
    read_liberty $work/$name.lib
    lappend macro_masters $name
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}

# boundary and parasitics
# Power is computed with the port drivers and loads alone, before any clock is defined.
# OpenSTA does not start its activity propagation at a clock port, so the pins behind an
# SRAM on an ungated clock would never take the workload's activity.
read_sdc constraints/ports.tcl
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# workload activity, as the power check of sign-off wrote it
namespace eval ::so {}
if {[catch {source $activity} message]} { fail "activity $activity: $message" }
if {![array exists ::so::activity] || ![array size ::so::activity]} {
  fail "activity $activity sets no pin"
}
set least_annotated 0.95
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
  }
}
if {!$pins || $annotated < $least_annotated * $pins} {
  fail "the activity covers $annotated of $pins pins, less than [expr {100 * $least_annotated}]%"
}

# power of every instance, in mW
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
if {[llength $design] != 24} { fail "design_power gave [llength $design] figures instead of 24" }
set total_mw [expr {1e3 * [lindex $design 3]}]
set liberty_macro_mw [expr {1e3 * [lindex $design 19]}]
array set power {}
array set master_of {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set name [get_full_name $inst]
  set master_of($name) [get_property $inst ref_name]
  set power($name) [lmap watts [lrange [sta::instance_power $inst $scene] 0 2] { expr {1e3 * $watts} }]
}

# groups, with the clocks defined
# The SRAM arcs are disabled while the clock network is traced, so that it ends at their
# clock pins as it does with the kit's own views.
set_disable_timing $macros
set ::clock_tree_built 1
read_sdc constraints/func.sdc
array set clock_instance {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} { set clock_instance([get_full_name [$pin instance]]) 1 }
}
array set register {}
foreach inst [all_registers -cells] { set register([get_full_name $inst]) 1 }
if {![array size clock_instance] || ![array size register]} {
  fail "[array size clock_instance] clock network and [array size register] register instances found"
}

foreach group {macro clock sequential combinational cells} {
  set sum($group) {0.0 0.0 0.0}
  set count($group) 0
}
set leakage_rows {}
set hold_mw 0.0
set hold_cells 0
foreach name [array names power] {
  set master $master_of($name)
  incr instances_of($master)
  if {$master in $macro_masters} {
    set group macro
  } elseif {[info exists clock_instance($name)]} {
    set group clock
  } elseif {[info exists register($name)]} {
    set group sequential
  } else {
    set group combinational
  }
  foreach key [expr {$group eq "macro" ? "macro" : [list $group cells]}] {
    set sum($key) [lmap a $sum($key) b $power($name) { expr {$a + $b} }]
    incr count($key)
  }
  if {$group eq "macro"} continue

  # leakage by threshold voltage and kind
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { set vt other }
  if {$group eq "clock"} {
    set kind clock
  } elseif {[string match HB* $master]} {
    set kind hold
  } elseif {$group eq "sequential"} {
    set kind flop
  } else {
    set kind other
  }
  lappend leakage_rows [list $vt $kind [lindex $power($name) 2]]
  if {$kind eq "hold"} {
    set hold_mw [expr {$hold_mw + [tcl::mathop::+ {*}$power($name)]}]
    incr hold_cells
  }
}
set cells_mw [expr {$total_mw - $liberty_macro_mw}]
set group_mw [tcl::mathop::+ {*}$sum(cells)]
if {abs($group_mw - $cells_mw) > 1e-4 * $total_mw} {
  fail "the cell groups add up to [format %.4f $group_mw] mW, not the [format %.4f $cells_mw] mW of the cells"
}

# macro power added by the sign-off configuration
set added_mw 0.0
set in [open $config]
set section ""
foreach line [split [read $in] "\n"] {
  regexp {^\s*\[([^\]]+)\]} $line -> section
  if {$section ne "power" || ![regexp {^\s*macro_mw} $line]} continue
  if {![regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)\s*$} $line -> master each_mw]} {
    close $in
    fail "unread line in $config: $line"
  }
  if {![info exists instances_of($master)]} {
    close $in
    fail "$config adds power to $master, which the database does not contain"
  }
  set added_mw [expr {$added_mw + $instances_of($master) * $each_mw}]
}
close $in
set macro_mw [expr {$liberty_macro_mw + $added_mw}]
set total_mw [expr {$total_mw + $added_mw}]

# report
puts "database   $odb"
puts "parasitics $spef"
puts "activity   $activity ($annotated of $pins cell pins annotated)"
puts ""
set row "%-22s %7s %12s %12s %12s %10s"
set figures "%-22s %7d %12.3f %12.3f %12.4f %10.3f"
puts [format $row group count "internal mW" "switching mW" "leakage mW" "total mW"]
foreach {group label} {clock "clock network" sequential sequential combinational combinational cells cells
                       macro "macros, Liberty"} {
  lassign $sum($group) internal switching leakage
  puts [format $figures $label $count($group) $internal $switching $leakage [expr {$internal + $switching + $leakage}]]
}
puts [format "%-22s %46s %10.3f" "macros, power.macro_mw" "" $added_mw]
puts [format "%-22s %46s %10.3f" total "" $total_mw]
puts ""
puts [format "POWER total=%.3f macros=%.3f cells=%.3f clock=%.3f sequential=%.3f combinational=%.3f leakage=%.4f" \
  $total_mw $macro_mw $group_mw [tcl::mathop::+ {*}$sum(clock)] [tcl::mathop::+ {*}$sum(sequential)] \
  [tcl::mathop::+ {*}$sum(combinational)] [lindex $sum(cells) 2]]
puts [format "hold cells (HB*) %d, %.3f mW of the combinational group" $hold_cells $hold_mw]
puts ""

# leakage table, uW and cell count
set kinds {clock hold flop other}
set vts {R L SL other}
foreach vt $vts {
  foreach kind $kinds {
    set leak($vt,$kind) 0.0
    set cells($vt,$kind) 0
  }
}
foreach row $leakage_rows {
  lassign $row vt kind mw
  set leak($vt,$kind) [expr {$leak($vt,$kind) + 1e3 * $mw}]
  incr cells($vt,$kind)
}
puts "leakage of the cells in uW (cells)"
puts [format "%-8s %18s %18s %18s %18s %18s" kind R L SL other all]
foreach kind [concat $kinds all] {
  set line [format "%-8s" $kind]
  set row_uw 0.0
  set row_cells 0
  foreach vt $vts {
    set uw 0.0
    set number 0
    foreach each [expr {$kind eq "all" ? $kinds : [list $kind]}] {
      set uw [expr {$uw + $leak($vt,$each)}]
      incr number $cells($vt,$each)
    }
    append line [format " %9.2f (%6d)" $uw $number]
    set row_uw [expr {$row_uw + $uw}]
    incr row_cells $number
  }
  append line [format " %9.2f (%6d)" $row_uw $row_cells]
  puts $line
}
puts [format "cell leakage is %.2f%% of the cell power" [expr {100 * [lindex $sum(cells) 2] / $cells_mw}]]
