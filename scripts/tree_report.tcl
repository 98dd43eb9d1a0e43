set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set odb [setting TREE_REPORT_ODB build/flow/results/asap7/lunella_rsp/base/4_cts.odb]
set corner [setting TREE_REPORT_CORNER slow]
set out [setting TREE_REPORT_OUT build/tree_report/$corner]
file mkdir $out

# libraries of the corner
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
    if {![llength $files]} {
      puts "tree_report: FAIL: no $group $vt library at $process"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
if {![file exists $odb]} {
  puts "tree_report: FAIL: no database $odb"
  exit 1
}
read_db $odb
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { read_liberty $lib_dir/[$master getName].lib }
  }
}

# placement parasitics, as the tree stage times
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc pin_of {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival_ps {iterm} {
  set pin [pin_of $iterm]
  set late [get_property $pin arrival_max_rise]
  if {$late eq ""} { return "" }
  return [format %.1f $late]
}

proc um {dbu} { expr {$dbu / 1000.0} }

# walk from each clock port
# sinks.txt: clock, pin, kind, level, buffers above it, gate above it (or -), x and y in um,
# arrival in ps and driver. nodes.txt: clock, instance, cell, level, x, y, arrival at its
# input, gate above it and driver.
set sinks [open $out/sinks.txt w]
set nodes [open $out/nodes.txt w]
set block [ord::get_db_block]
foreach clock {clk_core clk_cfg} {
  set port_net [[$block findBTerm $clock] getNet]
  set stack [list [list $port_net 0 - 0 $clock]]
  while {[llength $stack]} {
    set stack [lassign $stack entry]
    lassign $entry net level gate buffers driver
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lassign [$iterm getAvgXY] found x y
      if {[regexp {^(BUF|INV)} $master] || [regexp {^ICG} $master]} {
        if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        set is_gate [regexp {^ICG} $master]
        puts $nodes "$clock [$inst getName] $master [expr {$level + 1}] [um $x] [um $y] [arrival_ps $iterm] $gate $driver"
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [list [$output getNet] [expr {$level + 1}] \
              [expr {$is_gate ? [$inst getName] : $gate}] [expr {$is_gate ? $buffers : $buffers + 1}] [$inst getName]]
          }
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set kind sram
      } elseif {$gate ne "-"} {
        set kind gated
      } else {
        set kind ungated
      }
      puts $sinks "$clock [$inst getName]/[[$iterm getMTerm] getName] $kind $level $buffers $gate [um $x] [um $y] [arrival_ps $iterm] $driver"
    }
  }
}
close $sinks
close $nodes

# hold endpoints of the repair
# Each hold cell chain ends at a register input. The worst hold path to that input names
# its launch register.
set holds [open $out/hold_endpoints.txt w]
set seen {}
foreach inst [$block getInsts] {
  if {![regexp {^HB} [[$inst getMaster] getName]]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[regexp {^HB} [[[$load getInst] getMaster] getName]]} continue
      set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1] 0]
      set launch -
      if {$path ne ""} { set launch [get_full_name [get_property $path startpoint]] }
      puts $holds "$name $launch"
    }
  }
}
close $holds
puts "tree_report: [dict size $seen] register inputs behind hold cells; tables in $out"
