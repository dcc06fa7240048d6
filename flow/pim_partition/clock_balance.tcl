# ============================================================================
# clock_balance.tcl  --  Register clock balancing by delay pads
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# A BUFx2 pad adds about 19.5 ps at SS and 10.3 ps at FF in front of a clock
# gate or a leaf buffer, a wider ratio than the tree's own 1.7.
set pad_master      BUFx2_ASAP7_75t_L
set pad_delay(slow) 19.5
set pad_delay(fast) 10.3

# The register files are clocked 20 ps (at SS) ahead of the latest register
# group, at the early edge of the registers. Their view asks 50 ps of hold on
# every input, which took 456 hold buffers while they were clocked late, and
# their paths keep over 500 ps of setup slack both ways.
set macro_lead 20.0

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDFH|DLL)} [$master getName]]}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Register and macro clock pins below a net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend sinks $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      error "clock gate [$inst getName] sits behind another gate"
    } else {
      lappend sinks {*}[clock_sinks [[$inst getFirstOutput] getNet]]
    }
  }
  return $sinks
}

proc behind_gate {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[input_iterm $driver] getNet]
  }
  return 0
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Latency of the rising edge at a pin in one corner, midway between its early
# and late arrival as sign-off counts it
proc clock_arrival {iterm corner} {
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && [string match {*(clock prop)*} [$path tag]]} {
        set arrival($side) [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [expr {($arrival(min) + $arrival(max)) / 2.0}]
}

proc mean_arrival {iterms corner} {
  sta::worst_slack -max
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm $corner]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc place_at {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# A group is delayed at one pin: the registers behind a clock gate at the
# gate's clock pin, an ungated leaf and a register file at the input of the
# buffer that drives them. Each group is {pin sinks is_macro}.
proc register_groups {} {
  set groups {}
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend groups [list [$inst findITerm CLK] [clock_sinks [[$inst findITerm GCLK] getNet]] 0]
      continue
    }
    if {![is_register $inst]} {
      continue
    }
    set pin [expr {[$master isBlock] ? [$inst findITerm rclk] : [$inst findITerm CLK]}]
    set net [$pin getNet]
    if {$net eq "NULL" || [lsearch -exact $leaves $net] >= 0 || [behind_gate $net]} {
      continue
    }
    lappend leaves $net
    set sinks [net_loads $net]
    if {[llength [lmap iterm $sinks {expr {[is_register [$iterm getInst]] ? 1 : [continue]}}]] != [llength $sinks]} {
      error "clock net [$net getName] drives registers and other cells"
    }
    lappend groups [list [input_iterm [net_driver $net]] $sinks [$master isBlock]]
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------
# Every group is delayed by a chain of pads at its pin to the latest register
# group's mean arrival, at both corners. The pad count that misses the two
# targets least is taken, never more than 8 ps past the SS one. A later round
# takes the delay that the pads gave and tops up what is still short.
proc balance_clock {stage rounds} {
  global pad_master pad_delay macro_lead
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set groups [register_groups]

  foreach corner {slow fast} {
    set means {}
    foreach group $groups {
      if {![lindex $group 2]} {
        lappend means [mean_arrival [lindex $group 1] $corner]
      }
    }
    set target($corner) [tcl::mathfunc::max {*}$means]
    puts [format "%s: %s register groups at %.1f to %.1f ps" $stage $corner \
      [tcl::mathfunc::min {*}$means] $target($corner)]
  }

  set pads 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set padded {}
    foreach group $groups {
      lassign $group handle sinks is_macro
      foreach corner {slow fast} {
        set before($corner) [mean_arrival $sinks $corner]
        set short($corner)  [expr {$target($corner) - $before($corner)}]
        if {$is_macro} {
          set short($corner) [expr {$short($corner) - $macro_lead * $target($corner) / $target(slow)}]
        }
      }
      set count 0
      set least ""
      for {set n 0} {$n * $pad_delay(slow) <= $short(slow) + 8.0} {incr n} {
        set miss 0.0
        foreach corner {slow fast} {
          set miss [expr {$miss + abs($short($corner) - $n * $pad_delay($corner)) / $target($corner)}]
        }
        if {$least eq "" || $miss < $least} {
          set count $n
          set least $miss
        }
      }
      for {set n 0} {$n < $count} {incr n} {
        lassign [$handle getAvgXY] found x y
        set pad [insert_buffer -buffer_cell $pad_master -load_pins [sta_pin $handle] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clkpad_${stage}_$pads -net_name clkpad_net_${stage}_$pads]
        [[[sta::sta_to_db_inst $pad] getFirstOutput] getNet] setSigType CLOCK
        incr pads
      }
      if {$count} {
        lappend padded [list $sinks $count $before(slow) $before(fast)]
      }
    }
    puts [format "%s: round %d padded %d groups, %d pads in all" $stage $round [llength $padded] $pads]
    if {![llength $padded] || $round == $rounds} {
      break
    }

    estimate_parasitics -placement
    foreach corner {slow fast} {
      set sum 0.0
      foreach item $padded {
        lassign $item sinks count before(slow) before(fast)
        set sum [expr {$sum + ([mean_arrival $sinks $corner] - $before($corner)) / $count}]
      }
      set pad_delay($corner) [expr {$sum / [llength $padded]}]
    }
    puts [format "%s: %.1f ps a pad at SS and %.1f at FF" $stage $pad_delay(slow) $pad_delay(fast)]
  }
  return $pads
}

# Arrival range at every register and register file clock pin, for reports
proc clock_arrival_lines {} {
  sta::worst_slack -max
  set sinks [concat {*}[lmap group [register_groups] {lindex $group 1}]]
  set pads  0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkpad_* [lindex [split [$inst getName] /] end]]} {
      incr pads
    }
  }
  set lines {}
  foreach corner {slow fast} {
    set arrivals [lmap iterm $sinks {clock_arrival $iterm $corner}]
    lappend lines [format "%-18s register clock arrival %.1f to %.1f ps, %d pins, %d delay pads" $corner \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals] $pads]
  }
  return $lines
}
