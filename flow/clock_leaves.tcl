proc clock_is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc clock_sink_bbox {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Bisect a list of {iterm x y} at the median of the longer side until each group spans at
# most the given half perimeter.
proc clock_sink_groups {points span} {
  lassign [clock_sink_bbox $points] x0 y0 x1 y1
  if {[llength $points] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $span} {
    return [list $points]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [clock_sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [clock_sink_groups [lrange $sorted $half end] $span]
}

proc clock_centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# A copy of a leaf buffer, fed from the same net as the original and placed at (x, y),
# takes over the given sink pins.
proc clock_clone_driver {driver sinks x y} {
  set block [ord::get_db_block]
  set name "[$driver getName]_split_[incr ::clock_clone_count]"
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  return $clone
}

# Leaf nets whose sinks spread over more than max_span, or lie more than near from their
# buffer, are split into groups of at most group_span. A group far from the buffer gets a
# copy of it at its centre. The copies sit at the leaf buffer's own level, so the branch
# keeps its insertion delay. A buffer left with no load is moved to its nearest group.
proc clock_split_leaves {max_span group_span near} {
  set block [ord::get_db_block]
  set max_span [expr {int($max_span * 1000)}]
  set group_span [expr {int($group_span * 1000)}]
  set near [expr {int($near * 1000)}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} continue
    set points {}
    set other_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[clock_is_buffer [$iterm getInst]]} {
        incr other_loads
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    if {[llength $points] == 0} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [clock_sink_bbox [concat $points [list [list $driver $driver_x $driver_y]]]] x0 y0 x1 y1
    if {($x1 - $x0) + ($y1 - $y0) > $max_span} { lappend leaves [list $net $driver $points $other_loads] }
  }

  set split 0
  set clones 0
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net driver points other_loads
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set kept 0
    foreach group [clock_sink_groups $points $group_span] {
      lassign [clock_centroid $group] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $near} {
        incr kept
      } else {
        lappend far [list $distance $x $y $group]
      }
    }
    set far [lsort -real -index 0 $far]
    if {$kept == 0 && $other_loads == 0 && [llength $far]} {
      set far [lassign $far first]
      lassign $first distance x y group
      [$driver getInst] setLocation $x $y
      incr moved
    }
    foreach entry $far {
      lassign $entry distance x y group
      clock_clone_driver [$driver getInst] [lmap point $group {lindex $point 0}] $x $y
      incr clones
    }
    incr split
  }
  puts "cts: $split leaf nets split over $clones added leaf buffers, $moved leaf buffers moved"
}

# Each SRAM clock pin gets a copy of the nearest leaf buffer of its tree that clocks
# registers, placed beside the pin, so that the macro is clocked at the leaf level through
# a short wire.
proc clock_hook_macros {pins} {
  set block [ord::get_db_block]
  foreach entry $pins {
    lassign $entry iterm root_name
    set drivers {}
    set nets [list [$block findNet $root_name]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set has_sinks 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[clock_is_buffer $load_inst]} {
          foreach out [$load_inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
          }
        } elseif {![[$load_inst getMaster] isBlock]} {
          set has_sinks 1
        }
      }
      set driver [$net getFirstOutput]
      if {$has_sinks && $driver ne "NULL" && [clock_is_buffer [$driver getInst]]} {
        lappend drivers [$driver getInst]
      }
    }

    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    foreach driver $drivers {
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "cts: no leaf buffer of $root_name for [[$iterm getInst] getName]" }

    # outside the macro's 2 um halo, on the side of the pin
    set box [[$iterm getInst] getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - 3000}]
    } else {
      set x [expr {[$box xMax] + 2500}]
    }
    set clone [clock_clone_driver $best [list $iterm] $x $pin_y]
    puts [format "cts: %s/%s behind %s, copy of %s from %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$clone getName] [$best getName] [expr {$best_distance / 1e3}]]
  }
}
