# ============================================================================
# cts.tcl  --  Clock tree and timing repair at both corners
# ============================================================================

read_db build/pim_partition/results/4_1_stitch.odb
source flow/pim_partition/corners.tcl
source flow/pim_partition/stage_report.tcl
read_sdc sdc/pim_partition_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]

set block [ord::get_db_block]

set_routing_layers -signal M2-M6 -clock M4-M6

# The platform's clock wire estimate is 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the four register files a macro tree of their
# own, clocked apart from the registers that feed them. Their clock pins are
# taken off the root here and joined to the nearest register leaf afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set pin [$inst findITerm $name]
    lappend macro_pins $pin
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# With both corners loaded the tree builder takes its dummy loads from a
# Liberty cell that it cannot map to a master (CTS-0118), so it runs without.
clock_tree_synthesis \
  -root_buf               BUFx12_ASAP7_75t_L \
  -buf_list               BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# A leaf qualifies when it drives register clock pins and its buffers reach
# the clk port without passing a clock gate.
proc ungated_leaf {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  if {!$loads} {
    return 0
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {[string match clknet* [$net getName]] && [ungated_leaf $net]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
      }
    }
  }
}

# Each macro gets a buffer of its own, fed from the net above its nearest
# leaf. Sharing a leaf with registers gave the leaf 109 ps of clock slew and
# pulled its registers 64 ps past the mean arrival.
set db_master   [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm rclk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $net
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }

  set buffer [odb::dbInst_create $block $db_master clkbuf_macro_$macro_index]
  set net    [odb::dbNet_create $block clknet_macro_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach name {rclk wclk} {
    [$inst findITerm $name] connect $net
  }
  set box    [$inst getBBox]
  set offset [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {int($pin_x) + $offset}]
  } else {
    set buffer_x [expr {int($pin_x) - $offset}]
  }
  $buffer setLocation $buffer_x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] on clkbuf_macro_$macro_index from [$parent getName]"
  incr macro_index
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which exists only
# now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc sdc/pim_partition_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

set report [open build/pim_partition/reports/4_2_cts.rpt w]
puts $report "before repair      slow setup WNS [format %.1f [sta::worst_slack -max -corner slow]] ps,\
  fast hold WNS [format %.1f [sta::worst_slack -min -corner fast]] ps"
close $report
report_clock_skew -digits 1 >> build/pim_partition/reports/4_2_cts.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold keeps 10 ps in hand, because the partition's hold reads 4 to 6 ps
# worse in flat timing of the top than alone.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold  -hold_margin  10

detailed_placement
optimize_mirroring
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db build/pim_partition/results/4_2_cts.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
stage_report 4_2_cts - -
