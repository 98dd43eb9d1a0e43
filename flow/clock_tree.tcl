source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# fault port buffer
# The port's 18 fF of wire goes behind a buffer at the core edge, so that the Liberty
# model's clock-to-output matches flat timing.
set bterm [$block findBTerm fault]
set pin [$bterm getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports fault] \
  -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
  -buffer_name port_buffer_fault -net_name port_buffer_fault_net
set outer_net [$bterm getNet]
if {[$outer_net getName] ne "fault"} {
  [$block findNet fault] rename port_buffer_fault_driver
  $outer_net rename fault
  [$block findNet port_buffer_fault_driver] rename port_buffer_fault_net
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "clock_tree: no cell $name" }
  return $found
}

proc location {object} {
  lassign [$object getAvgXY] found x y
  if {!$found} { lassign [[$object getInst] getLocation] x y }
  list $x $y
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

proc span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Halve a list of {iterm x y} at the median of its longer side.
proc halves {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc groups {points count reach} {
  if {[llength $points] <= 1 || ([llength $points] <= $count && [span $points] <= $reach)} {
    return [list $points]
  }
  lassign [halves $points] low high
  concat [groups $low $count $reach] [groups $high $count $reach]
}

proc quarters {points} {
  if {[llength $points] < 4} { return [lmap point $points {list $point}] }
  set result {}
  foreach half [halves $points] { lappend result {*}[halves $half] }
  return $result
}

# A buffer at (x, y) driven from net, with a net of its own that takes the given loads.
proc clock_buffer {name cell net x y loads} {
  set block [ord::get_db_block]
  set cell [master $cell]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr ::clock_cells([$cell getName])
  return $inst
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc points_of {iterms} {
  lmap iterm $iterms { list $iterm {*}[location $iterm] }
}

# leaves
# Every register sits one leaf buffer below a gate or a gate-level buffer. A leaf takes at
# most 20 sinks within 25 um.
set leaf_count 20
set leaf_reach [expr {25 * $micron}]
set leaf_cell BUFx12_ASAP7_75t_L

proc build_leaves {prefix net sinks} {
  set leaves {}
  if {![llength $sinks]} { return {} }
  foreach group [groups [points_of $sinks] $::leaf_count $::leaf_reach] {
    lassign [centroid $group] x y
    set leaf [clock_buffer ${prefix}_leaf_[incr ::clock_leaf_number] $::leaf_cell $net $x $y \
      [lmap point $group {lindex $point 0}]]
    lappend leaves [$leaf findITerm A]
  }
  return $leaves
}

# Branch buffers take at most 8 leaves within 40 um each, so that a gate drives a few
# inputs nearby whatever the size of its register group.
proc build_branches {prefix net leaves} {
  set branches {}
  foreach group [groups [points_of $leaves] 8 [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]] {
    lassign [centroid $group] x y
    set branch [clock_buffer ${prefix}_branch_[incr ::clock_branch_number] BUFx12_ASAP7_75t_L $net $x $y \
      [lmap point $group {lindex $point 0}]]
    lappend branches [$branch findITerm A]
  }
  return $branches
}

# Each SRAM clock pin gets a leaf buffer outside the macro's 2 um halo, beside the pin.
proc sram_leaf {prefix net iterm} {
  lassign [location $iterm] x y
  set box [[$iterm getInst] getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 3000}]
  } else {
    set x [expr {[$box xMax] + 3000}]
  }
  set leaf [clock_buffer ${prefix}_leaf_[incr ::clock_leaf_number] $::leaf_cell $net $x $y [list $iterm]]
  return [$leaf findITerm A]
}

# Groups of at most four branches within 60 um take one driver, for the gates as for the
# ungated registers.
set gate_count 4
set gate_reach [expr {60 * $micron}]
set gate_copies 0

array set clock_cells {}
set taps_of [dict create]
foreach clock {clk_core clk_cfg} {
  set prefix ctree_$clock
  set root_net [[$block findBTerm $clock] getNet]
  set taps {}
  set ungated {}
  set srams {}

  # gated branches
  # Each gate moves to the centre of its branch buffers and drives one buffer beside it, so
  # that every gate sees the same small load and its branches a strong driver.
  foreach load [clock_loads $root_net] {
    set inst [$load getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set gated_net [[$inst findITerm GCLK] getNet]
      set sinks [clock_loads $gated_net]
      foreach sink $sinks {
        if {[regexp {^(ICG|BUF|INV)} [[[$sink getInst] getMaster] getName]]} {
          error "clock_tree: [$inst getName] drives [[$sink getInst] getName], not a register"
        }
      }
      $gated_net setSigType CLOCK
      set leaf_net [odb::dbNet_create $block ${prefix}_leaves_net]
      set branch_net [odb::dbNet_create $block ${prefix}_branches_net]
      set branches [build_branches $prefix $branch_net [build_leaves $prefix $leaf_net $sinks]]
      # gate copies
      # A driver balances at most four branches within 60 um (plan: Gate copies). A gate
      # whose branches spread further gets a copy for each further group, with the same
      # enable and test enable, beside that group's driver and fed from the level above.
      set copy 0
      foreach group [groups [points_of $branches] $gate_count $gate_reach] {
        lassign [centroid $group] x y
        if {$copy == 0} {
          set gate $inst
          set net $gated_net
          lappend taps $load
        } else {
          set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$copy"]
          foreach term {ENA SE} {
            set enable [[$inst findITerm $term] getNet]
            if {$enable eq "NULL"} { error "clock_tree: [$inst getName] has no $term net" }
            [$gate findITerm $term] connect $enable
          }
          [$gate findITerm CLK] connect $root_net
          set net [odb::dbNet_create $block "[$inst getName]_copy${copy}_gclk"]
          $net setSigType CLOCK
          [$gate findITerm GCLK] connect $net
          lappend taps [$gate findITerm CLK]
          incr ::gate_copies
        }
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
        $gate setPlacementStatus PLACED
        clock_buffer ${prefix}_driver_[incr ::clock_driver_number] BUFx12f_ASAP7_75t_L $net $x $y \
          [lmap point $group {lindex $point 0}]
        incr copy
      }
      if {$copy > 1} { puts "clock_tree: [$inst getName] with [expr {$copy - 1}] copies over [llength $branches] branches" }
      odb::dbNet_destroy $leaf_net
      odb::dbNet_destroy $branch_net
    } elseif {[[$inst getMaster] isBlock]} {
      lappend srams $load
    } else {
      lappend ungated $load
    }
  }

  # ungated registers and SRAM clock pins
  # Groups of at most 4 branches within 60 um hang below a gate-level buffer and a driver, so
  # that they sit at the gated registers' depth.
  set leaf_net [odb::dbNet_create $block ${prefix}_leaves_net]
  set leaves [build_leaves $prefix $leaf_net $ungated]
  foreach iterm $srams { lappend leaves [sram_leaf $prefix $leaf_net $iterm] }
  set branch_net [odb::dbNet_create $block ${prefix}_branches_net]
  set branches [expr {[llength $leaves] ? [build_branches $prefix $branch_net $leaves] : {}}]
  set tap_net [odb::dbNet_create $block ${prefix}_taps_net]
  if {![llength $branches]} { set branch_groups {} } else { set branch_groups [groups [points_of $branches] $gate_count $gate_reach] }
  foreach group $branch_groups {
    lassign [centroid $group] x y
    set gate [clock_buffer ${prefix}_gate_[incr ::clock_gate_number] BUFx4_ASAP7_75t_L $tap_net \
      [expr {$x - 1000}] $y {}]
    clock_buffer ${prefix}_driver_[incr ::clock_driver_number] BUFx12f_ASAP7_75t_L [[$gate findITerm Y] getNet] \
      $x $y [lmap point $group {lindex $point 0}]
    lappend taps [$gate findITerm A]
  }
  foreach net [list $leaf_net $branch_net $tap_net] { odb::dbNet_destroy $net }

  # distribution
  # A root buffer at the pin, a trunk buffer at the centre of the taps, then levels of four
  # buffers, each at the centre of its quarter of the taps.
  set points [points_of $taps]
  set pin [[$block findBTerm $clock] getBBox]
  set root [clock_buffer ${prefix}_root BUFx24_ASAP7_75t_L $root_net \
    [expr {[$core xMin] + 2000}] [$pin yMin] $taps]
  set levels [expr {[llength $taps] > 16 ? 2 : 0}]
  if {$levels > 0} {
    lassign [centroid $points] x y
    set trunk [clock_buffer ${prefix}_trunk BUFx16f_ASAP7_75t_L [[$root findITerm Y] getNet] $x $y $taps]
    set branches [list [list [[$trunk findITerm Y] getNet] $points]]
    for {set level 1} {$level <= $levels} {incr level} {
      set next {}
      set cell [expr {$level < $levels ? "BUFx16f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
      foreach branch $branches {
        lassign $branch net group_points
        foreach quarter [quarters $group_points] {
          lassign [centroid $quarter] x y
          set node [clock_buffer ${prefix}_level${level}_[incr ::clock_node_number] $cell $net $x $y \
            [lmap point $quarter {lindex $point 0}]]
          lappend next [list [[$node findITerm Y] getNet] $quarter]
        }
      }
      set branches $next
    }
  }
  dict set taps_of $clock $taps
  puts "clock_tree: $clock [llength $taps] taps, [llength $ungated] ungated registers, [llength $srams] SRAM clock pins"
}
foreach cell [lsort [array names clock_cells]] { puts "clock_tree: $clock_cells($cell) $cell" }
puts "clock_tree: $gate_copies gate copies"

# double spacing above the branches
# The distribution and driver nets run up to 100 um beside signal wires, so they keep twice
# the layer's spacing against coupling. Branch and leaf nets stay on the default rule.
set rule [odb::dbTechNonDefaultRule_create $block clock_double_spacing]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}
set spaced 0
foreach net [$block getNets] {
  if {[regexp {^ctree_clk_\w+_(root|trunk|level\d|driver)_?\d*_net$} [$net getName]]} {
    $net setNonDefaultRule $rule
    incr spaced
  }
}
puts "clock_tree: $spaced nets on clock_double_spacing"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# constraints against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# driver sizes
# Each driver takes the size that brings the mean arrival at its registers closest to the
# median of all branches.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

proc driver_of {tap} {
  [lindex [clock_loads [output_net [$tap getInst]]] 0] getInst
}

proc branch_sinks {tap} {
  set loads [list [[driver_of $tap] findITerm A]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach load $loads { lappend next {*}[clock_loads [output_net [$load getInst]]] }
    set loads $next
  }
  lmap sink $loads { sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]" }
}

proc branch_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  expr {$total / [llength $pins]}
}

# Useful skew
# After the first pass every branch sits at the median. A branch whose registers launch
# setup paths below the setup margin while the paths that they capture have more slack is
# then aimed earlier, by at most half the difference, the shortfall or 20 ps, and a branch
# that captures such paths is aimed later in the same way (plan: Useful skew). The slacks
# are those of the placed netlist before the repair, at SS with placement parasitics.
proc pin_slack {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} { return "" }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} { return "" }
  return $slack
}

proc branch_slacks {pins} {
  set launch 1e9
  set capture 1e9
  foreach pin $pins {
    set inst [get_full_name [$pin instance]]
    foreach term {QN Q} {
      set slack [pin_slack $inst/$term]
      if {$slack ne ""} { set launch [expr {min($launch, $slack)}] }
    }
    set slack [pin_slack $inst/D]
    if {$slack ne ""} { set capture [expr {min($capture, $slack)}] }
  }
  list $launch $capture
}

set skew_goal $::env(TREE_SETUP_MARGIN)
set skew_most 20.0
proc skew_offset {launch capture} {
  set goal $::skew_goal
  set offset 0.0
  if {$launch < $goal && $capture > $launch} {
    set offset [expr {-min($goal - $launch, ($capture - $launch) / 2.0, $::skew_most)}]
  } elseif {$capture < $goal && $launch > $capture} {
    set offset [expr {min($goal - $capture, ($launch - $capture) / 2.0, $::skew_most)}]
  }
  if {abs($offset) < 2.0} { return 0.0 }
  return $offset
}

set driver_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
foreach clock {clk_core clk_cfg} {
  set taps [dict get $taps_of $clock]
  set pins_of [dict create]
  set offset_of [dict create]
  foreach tap $taps {
    dict set pins_of $tap [branch_sinks $tap]
    dict set offset_of $tap 0.0
  }
  for {set pass 1} {$pass <= 2} {incr pass} {
    set arrivals [lsort -real [lmap tap $taps { branch_arrival [dict get $pins_of $tap] }]]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    puts [format "clock_tree: %s pass %d, branch means %.1f to %.1f ps, target %.1f ps" $clock $pass \
      [lindex $arrivals 0] [lindex $arrivals end] $target]
    if {$pass == 2 && $clock eq "clk_core"} {
      foreach tap $taps {
        lassign [branch_slacks [dict get $pins_of $tap]] launch capture
        set offset [skew_offset $launch $capture]
        dict set offset_of $tap $offset
        if {$offset != 0.0} {
          puts [format "clock_tree: useful skew %s launch %.1f capture %.1f ps, target %+.1f ps" \
            [[$tap getInst] getName] $launch $capture $offset]
        }
      }
    }
    foreach tap $taps {
      set driver [driver_of $tap]
      set aim [expr {$target + [dict get $offset_of $tap]}]
      set best ""
      set best_error inf
      foreach size $driver_sizes {
        $driver swapMaster [master $size]
        set error [expr {abs([branch_arrival [dict get $pins_of $tap]] - $aim)}]
        if {$error < $best_error} {
          set best $size
          set best_error $error
        }
      }
      $driver swapMaster [master $best]
    }
  }
  set arrivals [lsort -real [lmap tap $taps { branch_arrival [dict get $pins_of $tap] }]]
  puts [format "clock_tree: %s branch means %.1f to %.1f ps after sizing" $clock [lindex $arrivals 0] [lindex $arrivals end]]
  foreach tap $taps {
    set driver [driver_of $tap]
    puts [format "clock_tree: branch %s %s %d sinks %.1f ps (offset %+.1f)" [[$tap getInst] getName] [[$driver getMaster] getName] \
      [llength [dict get $pins_of $tap]] [branch_arrival [dict get $pins_of $tap]] [dict get $offset_of $tap]]
  }
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# hold delay cells
# The platform bars every *xp* cell, the HB delay cells too. A hold fix with BUFx2 took
# 11,602 cells here, so the delay cells are freed for the repair.
unset_dont_use [get_lib_cells */HB*]

# port delays against the built tree
# The SDC's port delays refer to the register that arrives nearest the mean when it is read
# (at_mean_arrival). Read again here, with the sized tree and placement parasitics, that
# register is chosen as sign-off chooses it with extracted ones, and 4_cts.sdc keeps it.
source $::env(FLOW_SDC)
estimate_parasitics -placement

# repair
# Setup first with the setup margin, then hold by path class (flow/hold_repair.tcl), which
# keeps the setup margin where it can.
source [file join [file dirname [info script]] hold_repair.tcl]
set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_MARGIN)
repair_timing_helper -setup
repair_hold_by_class $::env(TREE_SETUP_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

global_connect
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
