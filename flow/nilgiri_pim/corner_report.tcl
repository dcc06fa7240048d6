# ============================================================================
# corner_report.tcl  --  A stage's slack and clock arrival, one corner
# ============================================================================

# One corner and one mode a session: with several corners loaded, a view
# or a generated clock can take another corner's figures.
set stage  $::env(NILGIRI_STAGE)
set corner $::env(NILGIRI_CORNER)
set mode   $::env(NILGIRI_MODE)
set side   [string toupper $corner]

# Another build's results can be judged alike
set results build/nilgiri_pim/results
set reports build/nilgiri_pim/reports
if {[info exists ::env(NILGIRI_REPORT_DIR)]} {
  set results $::env(NILGIRI_REPORT_DIR)/results
  set reports $::env(NILGIRI_REPORT_DIR)/reports
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners $corner
foreach lib $::env(NILGIRI_${side}_LIBS) {
  read_liberty $lib
}
read_liberty $::env(PARTITION_${side}_LIB)
read_db $results/$stage.odb
source flow/nilgiri_pim/stage_report.tcl

set ::clock_tree_built 1
read_sdc sdc/nilgiri_pim_$mode.sdc

# Estimates are written for each corner, extraction once. The SPEF is read
# after the SDC, whose arrivals would otherwise keep the loads of before.
set spef $results/${stage}_$corner.spef
if {![file exists $spef]} {
  set spef $results/$stage.spef
}
read_spef $spef

set path [format %s/%s_%s_%s.rpt $reports $stage $mode $corner]
set report [open $path w]
puts $report "stage              $stage"
puts $report "mode               $mode"
puts $report "corner             $corner"
puts $report "parasitics         $spef"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
puts $report [format "setup WNS / TNS    %8.1f %10.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold WNS / TNS     %8.1f %10.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# Arrivals are midway between early and late with the SDC's derates, and
# count axi_clk's source latency, as the port budgets do. A port register
# is one that an input reaches or that reaches an output.
set port_registers {}
set inputs  [all_inputs]
set outputs [all_outputs]
foreach found [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $found endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach found [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $found startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

puts $report ""
puts $report "clock arrival, min / mean / max ps, and the worst register from the mean"
set means {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set pins [register_clock_pins $clock]
  if {![llength $pins]} {
    continue
  }
  set times {}
  foreach pin $pins {
    lappend times [clock_arrival $pin $corner $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean

  set worst_all  0.0
  set worst_port 0.0
  set where      none
  set count      0
  foreach pin $pins time $times {
    set offset [expr {$time - $mean}]
    if {abs($offset) > abs($worst_all)} {
      set worst_all $offset
    }
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      incr count
      if {abs($offset) > abs($worst_port)} {
        set worst_port $offset
        set where      [get_full_name $pin]
      }
    }
  }
  set limit [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
  puts $report [format "%-8s registers %5d   %7.1f %7.1f %7.1f   all %+6.1f" $clock [llength $pins] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] $worst_all]
  puts $report [format "%-8s port registers %d, worst %+.1f ps (limit %.1f) at %s" $clock $count $worst_port $limit $where]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partitions' registers are estimated from their clock pins and the
# view's earliest, midpoint and latest insertion. Flat timing measures them.
if {[dict exists $means clk]} {
  set view     $::env(PARTITION_${side}_LIB)
  set earliest [partition_insertion $view min]
  set middle   [partition_mean_insertion $view]
  set latest   [partition_insertion $view max]
  lassign [pin_latency [partition_clock_pins] $corner clk] pin_min pin_mean pin_max
  lassign [pin_latency [register_clock_pins clk] $corner clk] top_min top_mean top_max
  puts $report ""
  puts $report [format "partition clock pins      %7.1f %7.1f %7.1f" $pin_min $pin_mean $pin_max]
  puts $report [format "partition registers       %7.1f %7.1f %7.1f (pins + view %.1f / %.1f / %.1f)" \
    [expr {$pin_min + $earliest}] [expr {$pin_mean + $middle}] [expr {$pin_max + $latest}] \
    $earliest $middle $latest]
  puts $report [format "top clk mean - partition  %+7.1f" [expr {$top_mean - $pin_mean - $middle}]]
  puts $report [format "spread, top and partition %7.1f (estimate from the view)" \
    [expr {max($top_max, $pin_max + $latest) - min($top_min, $pin_min + $earliest)}]]
}
close $report

report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $path
report_checks -path_delay min -group_path_count 2 -digits 1 >> $path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
puts "corner_report: $path"
