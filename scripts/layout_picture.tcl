read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc box_of {box} {
  global micron
  set corners {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend corners [format %.3f [expr {$value / $micron}]]
  }
  return [join $corners " "]
}

proc first_level {name} {
  return [lindex [split $name /.] 0]
}

# groups by top-level instance
# The checker's magnitude, CFAR and sums instances sit beside u_checker at the top level, so
# they are matched by pattern, and likewise for the primary. The registers on the outputs of
# modules that synthesis flattened are named after the top-level net they drive
# (coef_read_data[3]$_DFF_P_), so those names are listed with the module that owns them.
set groups {
  primary   {u_primary u_primary_*}
  checker   {u_checker u_checker_*}
  input     {u_sample_input framing_error*}
  memory    {u_retained u_retained_buffer u_coefficients u_coefficient_table
             coef_read_* primary_coefficient* retained_write_data* slot_pair_* table_write_data*}
  spectrum  {u_spectrum_output}
  detection {u_detection_output}
  compare   {u_spectrum_compare u_detection_compare u_lockstep_control}
  registers {u_register_port u_control_registers access_* cfg_rdata*}
}

proc group_of {name} {
  global groups
  set first [first_level $name]
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $first]} { return $group }
    }
  }
  return ""
}

# The unnamed gates of flattened modules (_1234_) lost the instance prefix. Such a cell
# takes the group that most of its neighbours on small signal nets have.
proc from_synthesis {name} {
  return [expr {[regexp {^_[0-9]+_$} $name] || [string first {$_} $name] >= 0}]
}

# sort cells
array set group_of_inst {}
array set unknown {}
set physical 0
set unplaced 0
set undecided {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group_of_inst($inst) [group_of $name]
    continue
  }
  if {[$master isFiller] || [string match CORE_WELLTAP* [$master getType]] ||
      [string match ENDCAP* [$master getType]]} {
    incr physical
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set group [group_of $name]
  if {$group eq "" && [from_synthesis $name]} {
    lappend undecided $inst
  } elseif {$group eq ""} {
    set group_of_inst($inst) other
    regsub -all {[0-9]+} [first_level $name] N prefix
    incr unknown($prefix)
  } else {
    set group_of_inst($inst) $group
  }
}

# neighbour vote
# Clock, supply and nets of more than 16 pins are left out, because reset and enable trees
# would pull every cell toward the largest engine.
array set by_connection {}
for {set pass 0} {$pass < 8 && [llength $undecided] > 0} {incr pass} {
  set remaining {}
  foreach inst $undecided {
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![info exists group_of_inst($neighbour)]} continue
        set group $group_of_inst($neighbour)
        if {$group eq "" || $group eq "other"} continue
        incr votes($group)
      }
    }
    set best ""
    foreach group [array names votes] {
      if {$best eq "" || $votes($group) > $votes($best)} { set best $group }
    }
    if {$best eq ""} {
      lappend remaining $inst
    } else {
      set group_of_inst($inst) $best
      incr by_connection($best)
    }
  }
  if {[llength $remaining] == [llength $undecided]} break
  set undecided $remaining
}
foreach inst $undecided {
  set group_of_inst($inst) other
  incr unknown(unattached)
}

# write boxes
set out [open $::env(LAYOUT_DATA) w]
puts $out "die [box_of [$block getDieArea]]"
puts $out "core [box_of [$block getCoreArea]]"
array set count {}
foreach inst [$block getInsts] {
  if {![info exists group_of_inst($inst)]} continue
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [box_of [$inst getBBox]] [$inst getName]"
    continue
  }
  set group $group_of_inst($inst)
  puts $out "cell [box_of [$inst getBBox]] $group"
  incr count($group)
}
close $out

# counts
foreach {group patterns} [concat $groups {other {}}] {
  if {![info exists count($group)]} { set count($group) 0 }
  if {![info exists by_connection($group)]} { set by_connection($group) 0 }
  puts [format "layout_picture: %-10s %6d cells, %5d of them by connection" \
    $group $count($group) $by_connection($group)]
}
foreach prefix [lsort [array names unknown]] {
  puts [format "layout_picture: other prefix %-24s %6d" $prefix $unknown($prefix)]
}
puts [format "layout_picture: %d physical cells and %d unplaced cells not written" $physical $unplaced]
