# Hold repair by path class
#
# doc/plan.rst (Hold margin by path class) derives one margin for each class of hold
# endpoint from release 1.2's drop between the flow's estimate and extraction. OpenROAD's
# repair takes one margin per call, so the repair runs once per margin, from the largest
# down. Each pass leaves the endpoints of classes with a smaller margin out by a hold false
# path, which the pass takes off again, and the last pass, at the smallest margin, sees every
# endpoint.
#
# Margins in ps, from HOLD_MARGIN_<CLASS> in config.mk:
#   SI_LEAF    scan-in pins whose launch register hangs on the same leaf
#   SI_BRANCH  scan-in pins whose launch register hangs below the same gate
#   SI_GATES   other scan-in pins (between gates, ungated registers, lockup latches)
#   D          every other register input, clock-gate enables and output ports, and the
#              scan-enable pins, which the shift session times from scan_en (sign-off holds
#              scan_en constant in both modes)
#   SRAM       SRAM inputs
#   PORT       endpoints whose worst hold path starts at an input port (the reset
#              synchronizers among them)

proc hold_margin {name} {
  set variable HOLD_MARGIN_$name
  if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
    error "hold_repair: $variable is not set"
  }
  return $::env($variable)
}

proc hold_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Database names escape brackets and timing names do not.
proc hold_timing_name {name} {
  return [string map {\\ {}} $name]
}

# The instance that launches into an input pin, through buffers and delay cells.
proc hold_launch_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc hold_clock_net {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# The gate above a clock net: the first ICG on the way up, or the net of the first
# distribution buffer for an ungated register.
proc hold_gate_of {net} {
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} { return NULL }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {[string match {ctree_*_gate_*} [$driver getName]]} { return $driver }
    if {![regexp {^(BUF|INV)} $master]} { return NULL }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Endpoint pins of each class in the loaded design.
proc hold_classes {} {
  set block [ord::get_db_block]
  set classes [dict create SI_LEAF {} SI_BRANCH {} SI_GATES {} D {} SRAM {} PORT {}]
  set port_ends {}
  set inputs {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    if {[get_full_name $port] in {clk_core clk_cfg}} continue
    lappend inputs $port
  }
  if {[llength $inputs]} {
    foreach path [find_timing_paths -path_delay min -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
      dict set port_ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        set pin [hold_pin_name $iterm]
        dict lappend classes [expr {[dict exists $port_ends [hold_timing_name $pin]] ? "PORT" : "SRAM"}] $pin
      }
      continue
    }
    if {![regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set term [[$iterm getMTerm] getName]
      if {$term eq "CLK"} continue
      set pin [hold_pin_name $iterm]
      if {$term eq "SE"} {
        dict lappend classes D $pin
        continue
      }
      if {[dict exists $port_ends [hold_timing_name $pin]]} {
        dict lappend classes PORT $pin
        continue
      }
      if {$term ne "SI"} {
        dict lappend classes D $pin
        continue
      }
      set launch [hold_launch_of $iterm]
      set kind SI_GATES
      if {$launch ne "NULL"} {
        set launch_net [hold_clock_net $launch]
        set capture_net [hold_clock_net $inst]
        if {$launch_net ne "NULL" && $launch_net eq $capture_net} {
          set kind SI_LEAF
        } elseif {$launch_net ne "NULL" && $capture_net ne "NULL"} {
          set gate [hold_gate_of $capture_net]
          if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] && $gate eq [hold_gate_of $launch_net]} {
            set kind SI_BRANCH
          }
        }
      }
      dict lappend classes $kind $pin
    }
  }
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] eq "output"} { dict lappend classes D [get_full_name $port] }
  }
  return $classes
}

proc hold_pins {names} {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { set pin [sta::find_port $name] }
    if {$pin ne "" && $pin ne "NULL"} { lappend pins $pin }
  }
  return $pins
}

# One repair per margin, largest first. setup_margin protects setup slack during the hold
# passes. Where a pass leaves hold below its margin because a fix would cut into the setup
# margin (RSZ-0064), the pass runs again with no setup margin, so that hold comes first.
proc repair_hold_by_class {setup_margin} {
  set classes [hold_classes]
  set margins {}
  dict for {class pins} $classes {
    set margin [hold_margin $class]
    puts [format "hold_repair: %-9s %6d endpoints, margin %s ps" $class [llength $pins] $margin]
    dict lappend margins $margin $class
  }
  set levels [lsort -real -decreasing [dict keys $margins]]
  foreach margin $levels {
    set below {}
    dict for {class pins} $classes {
      if {[hold_margin $class] < $margin} { lappend below {*}$pins }
    }
    set excluded [hold_pins $below]
    if {[llength $excluded]} { set_false_path -hold -to $excluded }
    puts "hold_repair: pass at $margin ps ([dict get $margins $margin]), [llength $excluded] endpoints of smaller margins left out"
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
    set worst [sta::worst_slack -min]
    if {$worst < $margin - 0.5 && $setup_margin > 0} {
      puts [format "hold_repair: worst hold %.1f ps after the pass at %s ps, again with no setup margin" $worst $margin]
      repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
    }
    puts [format "hold_repair: worst hold %.1f ps after the pass at %s ps" [sta::worst_slack -min] $margin]
    if {[llength $excluded]} { unset_path_exceptions -hold -to $excluded }
  }
}
