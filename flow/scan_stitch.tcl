set block [ord::get_db_block]
set db [ord::get_db]
namespace eval scan {}

proc scan::port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  return $bterm
}

proc scan::master_of {inst} { return [[$inst getMaster] getName] }

proc scan::is_repeater {inst} { return [regexp {^(BUF|INV|HB|CKINV)} [scan::master_of $inst]] }

proc scan::is_inverter {inst} { return [regexp {^(INV|CKINV)} [scan::master_of $inst]] }

proc scan::is_tie {inst} { return [regexp {^TIE(LO|HI)} [scan::master_of $inst]] }

proc scan::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc scan::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan::load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# The port that a net comes from through buffers, inverters and clock gates, with the
# number of inversions on the way.
proc scan::source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[regexp {^ICG} [scan::master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan::is_repeater $inst]} {
      if {[scan::is_inverter $inst]} { incr inversions }
      set net [[scan::input_iterm $inst] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

# Scan flops whose D is reached from a net through buffers and inverters only.
proc scan::flops_fed_by {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^SDFH} [scan::master_of $inst]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[scan::is_repeater $inst]} {
        set out [scan::output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $found
}

proc scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc scan::place_near {inst x y} {
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
}

# Pin position pulled into the core, for the buffers added at scan ports.
proc scan::port_position {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# chain ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { error "scan: no scan_in ports" }
for {set chain 0} {$chain < $chain_count} {incr chain} { scan::port "scan_out\[$chain\]" }
if {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} { error "scan: more scan_out than scan_in ports" }

# scan flops and their clocks
# The chains are cut by location, so every flop must be placed already. Run after global
# placement, because the pins are fixed before it and the skip-io pass places nothing.
set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [scan::master_of $inst]]} continue
  lappend flops $inst
  if {![$inst isPlaced]} { incr unplaced }
}
if {[llength $flops] == 0} { error "scan: no scan flops" }
if {$unplaced > 0} { error "scan: $unplaced of [llength $flops] scan flops are not placed" }
set xs [lmap inst $flops { lindex [scan::center $inst] 0 }]
set core_width [expr {[[$block getCoreArea] dx] / 1000.0}]
if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < 0.1 * $core_width} {
  error "scan: the scan flops span less than a tenth of the core, so global placement has not run"
}

set domains {clk_cfg clk_core}
array set clock_of {}
foreach inst $flops {
  set traced [scan::source_port [[$inst findITerm CLK] getNet]]
  if {$traced eq "" || [lindex $traced 1] % 2} { error "scan: clock of [$inst getName] does not trace to a clock port" }
  set clock [lindex $traced 0]
  if {$clock ni $domains} { error "scan: [$inst getName] is clocked by $clock, which has no place in the chain order" }
  set clock_of([$inst getName]) $clock
}

# scan enable
# A flop or clock gate whose test enable is not on scan_en breaks its chain in shift.
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [scan::master_of $inst]]} continue
  set traced [scan::source_port [[$inst findITerm SE] getNet]]
  if {$traced ne [list scan_en 0]} {
    error "scan: SE of [$inst getName] is not driven by scan_en"
  }
}

# synchronizers
# The first stage of every two-flop synchronizer is followed in its chain by its own second
# stage, so no chain ends on a first stage and a first stage feeds nothing but the second.
array set second_of {}
array set is_second {}
foreach inst $flops {
  if {![regexp {(^|[./])first_stage($|\$)} [$inst getName]]} continue
  set fed [scan::flops_fed_by [[$inst findITerm QN] getNet]]
  if {[llength $fed] != 1} {
    error "scan: synchronizer stage [$inst getName] feeds [llength $fed] scan flops instead of one"
  }
  set second [lindex $fed 0]
  if {$clock_of([$second getName]) ne $clock_of([$inst getName])} {
    error "scan: synchronizer stages [$inst getName] and [$second getName] are on different clocks"
  }
  set second_of([$inst getName]) $second
  set is_second([$second getName]) 1
}
if {[array size second_of] == 0} { error "scan: no synchronizer first stage found by name" }
puts "scan: [array size second_of] synchronizers kept as adjacent pairs"

# units in chain order
# A unit is a flop, or a synchronizer's two stages, which never part.
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {[info exists is_second($name)]} continue
  set members [list $inst]
  if {[info exists second_of($name)]} { lappend members $second_of($name) }
  lassign [scan::center $inst] x y
  set leaf [[$inst findITerm CLK] getNet]
  lappend units [list $x $y $clock_of($name) $members [$leaf getName]]
}

# chains by location
# Units are cut into stripes of equal flop count from west to east, one stripe a chain.
set total [llength $flops]
array set stripe {}
for {set chain 0} {$chain < $chain_count} {incr chain} { set stripe($chain) {} }
set counted 0
foreach unit [lsort -real -index 0 $units] {
  set chain [expr {min($chain_count - 1, $counted * $chain_count / $total)}]
  lappend stripe($chain) $unit
  incr counted [llength [lindex $unit 3]]
}

# Serpentine through bands across a group. The band height balances the runs across the
# group against the zigzag inside each band.
proc scan::chain_order {group} {
  if {[llength $group] < 2} { return $group }
  set xs [lmap unit $group { lindex $unit 0 }]
  set ys [lmap unit $group { lindex $unit 1 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  set band [expr {max(0.54, sqrt(3.0 * $width * $height / [llength $group]))}]
  set keyed {}
  foreach unit $group {
    set row [expr {int(([lindex $unit 1] - $y_min) / $band)}]
    set along [expr {$row % 2 ? -[lindex $unit 0] : [lindex $unit 0]}]
    lappend keyed [list $row $along $unit]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

# chain order
# Inside a stripe the chain visits the clk_cfg flops, then the clk_core flops. Each clock's
# flops go by leaf clock net (a clock gate's output, or the root before the tree), so that a
# hop between branches of the tree, whose skew the hold repair must cover with delay cells,
# comes once a branch and stripe. The branches follow each other by the serpentine through
# their centers, and each branch's own flops by the serpentine through the branch.
array set order {}
set branch_hops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order($chain) {}
  foreach clock $domains {
    array unset branch
    foreach unit $stripe($chain) {
      if {[lindex $unit 2] eq $clock} { lappend branch([lindex $unit 4]) $unit }
    }
    set centers {}
    foreach leaf [array names branch] {
      set xs [lmap unit $branch($leaf) { lindex $unit 0 }]
      set ys [lmap unit $branch($leaf) { lindex $unit 1 }]
      set count [llength $branch($leaf)]
      lappend centers [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] $clock {} $leaf]
    }
    foreach center [scan::chain_order $centers] {
      lappend order($chain) {*}[scan::chain_order $branch([lindex $center 4])]
      incr branch_hops
    }
  }
}
puts "scan: [expr {$branch_hops - $chain_count}] hops between clock branches over all chains"

# port buffers
# Ports keep a buffer of their own, like every port of the block. New ones take the master
# of a buffer that already drives an output port.
set port_buffer_master NULL
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [scan::master_of [$driver getInst]]]} {
    set port_buffer_master [[$driver getInst] getMaster]
    break
  }
}
if {$port_buffer_master eq "NULL"} {
  regexp {_(ASAP7_75t_\w+)$} [scan::master_of [lindex $flops 0]] -> library
  set port_buffer_master [$db findMaster BUFx2_$library]
}

proc scan::add_port_buffer {master name input output bterm} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  scan::place_near $buffer {*}[scan::port_position $bterm]
  return $buffer
}

# The first SI of a chain hangs on the buffered scan_in, or on a new buffer if the port has
# no load yet.
proc scan::chain_input {chain master} {
  set bterm [scan::port "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_in_$chain"]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} {
    set buffered [odb::dbNet_create [ord::get_db_block] "scan_in_${chain}_buffered"]
    scan::add_port_buffer $master "scan_in_${chain}_buffer" $net $buffered $bterm
    return $buffered
  }
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^BUF} [scan::master_of $inst]]} {
    return [scan::output_net $inst Y]
  }
  error "scan: scan_in\[$chain\] already has loads other than its port buffer"
}

# Each scan_out is tied low until now. The tie is cut and the port is driven through its
# buffer from the chain's last stage. Returns the inversions on the way.
proc scan::chain_output {chain last_net master} {
  set bterm [scan::port "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set inversions 0
  set load_pin NULL
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan: scan_out\[$chain\] has no driver" }
    set inst [$driver getInst]
    if {[scan::is_tie $inst]} break
    if {![scan::is_repeater $inst]} { error "scan: scan_out\[$chain\] is driven by [$inst getName], not by a tie" }
    if {[scan::is_inverter $inst]} { incr inversions }
    set load_pin [scan::input_iterm $inst]
    set net [$load_pin getNet]
  }
  if {$net eq "NULL"} { error "scan: scan_out\[$chain\] has an open input on its way to the tie" }
  if {$load_pin eq "NULL"} {
    $driver disconnect
    scan::add_port_buffer $master "scan_out_${chain}_buffer" $last_net $net $bterm
  } else {
    $load_pin disconnect
    $load_pin connect $last_net
  }
  return $inversions
}

# stitching
# QN is the only output, so each flop inverts the chain. Where a chain passes from clk_cfg to
# clk_core, a latch that is open while clk_cfg is low holds the last clk_cfg bit for the
# clk_core flop that samples it on the shared tester edge.
set report {}
set lengths {}
set lockup_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered $order($chain)
  set net [scan::chain_input $chain $port_buffer_master]
  set previous_clock ""
  set previous_flop NULL
  set length 0
  set lockups 0
  set lines {}
  foreach unit $ordered {
    set clock [lindex $unit 2]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      regexp {_(ASAP7_75t_\w+)$} [scan::master_of $previous_flop] -> library
      set latch_master [$db findMaster DLLx1_$library]
      if {$latch_master eq "NULL"} { error "scan: no DLLx1_$library for the lockup latch" }
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      scan::place_near $latch {*}[scan::center $previous_flop]
      set net [scan::output_net $latch Q]
      lappend lines "lockup [$latch getName] $previous_clock"
      incr lockups
    }
    foreach inst [lindex $unit 3] {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [scan::output_net $inst QN]
      lappend lines "flop [$inst getName] $clock"
      incr length
      set previous_flop $inst
    }
    set previous_clock $clock
  }
  if {[regexp {(^|[./])first_stage($|\$)} [$previous_flop getName]]} {
    error "scan: chain $chain ends on the synchronizer stage [$previous_flop getName]"
  }
  set inversions [expr {$length + [scan::chain_output $chain $net $port_buffer_master]}]
  lappend report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length lockups $lockups inverted [expr {$inversions % 2}]"
  lappend report {*}$lines
  lappend lengths $length
  incr lockup_count $lockups
}

# ties left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![scan::is_tie $inst]} continue
  set net [[scan::output_iterm $inst] getNet]
  if {$net ne "NULL" && [scan::load_count $net] > 0} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  incr removed
}

# balance and report
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts [format "scan: %d flops in %d chains, lengths %s, spread %.1f%%, %d lockup latches, %d ties removed" \
  $total $chain_count [join $lengths " "] $spread $lockup_count $removed]
if {$spread > 10.0} { error "scan: chain lengths differ by more than 10%" }

if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set report_file $::env(SCAN_CHAIN_REPORT)
} else {
  set report_file [file join $::env(REPORTS_DIR) scan_chains.txt]
}
set channel [open $report_file w]
puts $channel [join $report "\n"]
close $channel
puts "scan: chain order written to $report_file"
