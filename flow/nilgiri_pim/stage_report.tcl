# ============================================================================
# stage_report.tcl  --  Slack, clock latency, routing and area after a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Clock latencies
# ----------------------------------------------------------------------------
# The partition's insertion delay, its clock pin's max_clock_tree_path (or
# min_clock_tree_path) in the view of one corner, in ps.
proc partition_insertion {lib {side max}} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set end   [string first {pin(} $text [expr {$start + 1}]]
  set rule  [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $side]
  if {$start < 0 || ![regexp $rule [string range $text $start $end] -> delay]} {
    error "$lib gives the clk pin no ${side}_clock_tree_path"
  }
  return $delay
}

# The partition's mean register insertion at one corner, taken as the
# midpoint of the earliest and latest register in its view, in ps.
proc partition_mean_insertion {lib} {
  return [expr {([partition_insertion $lib min] + [partition_insertion $lib max]) / 2.0}]
}

# Latencies are compared without derates, without axi_clk's source latency
# and in the functional mode. Callers read the SDC again afterwards.
proc nominal_clocks {} {
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  set_clock_latency -source 0 [get_clocks axi_clk]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Latency of a clock's rising source edge at a pin at one corner, midway
# between early and late, in ps. The pin sees a fall behind an inverter.
# A clock gate held open by case analysis passes only the falling edge in
# OpenSTA, so that edge, less its time in the waveform, stands in there.
# The corner is read from each path's tag, so the figure holds with several
# corners loaded. An empty clock takes any.
proc clock_arrival {pin corner {clock ""}} {
  set vertex [lindex [$pin vertices] 0]
  set times  {^ {} v {}}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> tag_corner tag_clock edge]
            && $tag_corner eq $corner && ($clock eq "" || $tag_clock eq $clock)} {
          set edge_time [[sta::find_clock $tag_clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
          dict lappend times $edge [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        }
      }
      $paths finish
    }
  }
  set found [dict get $times ^]
  if {![llength $found]} {
    set found [dict get $times v]
  }
  if {![llength $found]} {
    error "no $corner arrival of [expr {$clock eq "" ? "a clock" : $clock}] at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2.0}]
}

# Rising-edge latency at a set of clock pins, {min mean max} at one corner
proc pin_latency {pins corner {clock ""}} {
  if {![llength $pins]} {
    error "no clock pins to measure"
  }
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    lappend times [clock_arrival $pin $corner $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# all_registers -clock ignores case analysis, so the clocks that reach each
# pin are asked instead.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      continue
    }
    if {$clock in [get_full_name [get_property $pin clocks]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Appends to build/nilgiri_pim/reports/STAGE.rpt. Figures that a stage has
# not produced yet are passed as "-". The clock section comes last, because
# it sets the derates aside.
proc stage_report {stage overflow drc} {
  set path  build/nilgiri_pim/reports/$stage.rpt
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set cells 0
  set area  0.0
  set slvt  0
  set used  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set used [expr {$used + $size}]
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    set used [expr {$used + $size}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core      [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

  set report [open $path a]
  puts $report "stage              $stage"
  puts $report "mode               func, scan_en free"
  foreach corner {slow fast} {
    puts $report [format "%-18s setup WNS %8.1f ps   TNS %10.1f ps   hold WNS %8.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] \
      [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  puts $report [format "overflow           %s" $overflow]
  puts $report [format "router DRC         %s" $drc]
  puts $report [format "standard cells     %8d (partitions, taps and fill not counted)" $cells]
  puts $report [format "cell area          %8.1f um2" $area]
  puts $report [format "utilization        %8.1f %% (partitions counted)" [expr {100 * $used / $core_area}]]
  puts $report [format "SLVT share         %8.1f %%" [expr {100.0 * $slvt / $cells}]]
  puts $report ""
  close $report

  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} \
      -digits 1 >> $path
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 >> $path
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path

  report_clock_skew -digits 1 >> $path

  nominal_clocks
  set report [open $path a]
  puts $report "\nclock latency, nominal, rising edge: min / mean / max ps"
  foreach corner {slow fast} {
    set lib $::env(PARTITION_[string toupper $corner]_LIB)
    set earliest [partition_insertion $lib min]
    set middle   [partition_mean_insertion $lib]
    set latest   [partition_insertion $lib max]
    lassign [pin_latency [partition_clock_pins] $corner] pin_min pin_mean pin_max
    lassign [pin_latency [register_clock_pins clk] $corner clk] clk_min clk_mean clk_max
    lassign [pin_latency [register_clock_pins axi_clk] $corner axi_clk] axi_min axi_mean axi_max
    puts $report [format "%-5s partition clock pins  %7.1f %7.1f %7.1f" $corner $pin_min $pin_mean $pin_max]
    puts $report [format "%-5s partition registers   %7.1f %7.1f %7.1f (pins + view)" $corner \
      [expr {$pin_min + $earliest}] [expr {$pin_mean + $middle}] [expr {$pin_max + $latest}]]
    puts $report [format "%-5s clk registers         %7.1f %7.1f %7.1f" $corner $clk_min $clk_mean $clk_max]
    puts $report [format "%-5s axi_clk registers     %7.1f %7.1f %7.1f" $corner $axi_min $axi_mean $axi_max]
    puts $report [format "%-5s clk mean, top - partition   %7.1f" $corner \
      [expr {$clk_mean - $pin_mean - $middle}]]
    puts $report [format "%-5s axi_clk mean - clk mean     %7.1f" $corner [expr {$axi_mean - $clk_mean}]]
    puts $report [format "%-5s spread over top and partition registers %7.1f" $corner \
      [expr {max($clk_max, $axi_max, $pin_max + $latest) - min($clk_min, $axi_min, $pin_min + $earliest)}]]
  }
  close $report
}
