# ============================================================================
# cts.tcl  --  Clock tree and timing repair at both corners
# ============================================================================

read_db build/pim_partition/results/4_1_stitch.odb
source flow/pim_partition/corners.tcl
source flow/pim_partition/stage_report.tcl
source flow/pim_partition/clock_balance.tcl
read_sdc sdc/pim_partition_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M6 -clock M4-M6

# The platform's clock wire estimate is 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the four register files a macro tree of their
# own, clocked apart from the registers that feed them. Their clock pins are
# taken off the root here and joined to the register tree afterwards.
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

# Every tree buffer that drives two or more pins is moved to the middle of
# them, leaves first. The tree builder left leaf buffers up to 44 um from
# their registers, and the router takes leaf nets on M1 to M3, where one of
# them reached 69 ps of clock slew at TT. Buffers on the clock port's net stay
# by the pin, because the port's driver is weak.
proc tree_height {net} {
  set height 0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set height [expr {max($height, 1 + [tree_height [[$inst getFirstOutput] getNet]])}]
    }
  }
  return $height
}

set branches {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] eq "CLOCK" && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]
      && [llength [net_loads $net]] > 1 && [llength [[[input_iterm $driver] getNet] getBTerms]] == 0} {
    lappend branches [list [tree_height $net] $net]
  }
}
foreach branch [lsort -integer -index 0 $branches] {
  set net [lindex $branch 1]
  place_at [net_driver $net] [centroid [net_loads $net]]
}
estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# Each macro gets a BUFx12 of its own for its two 25 fF clock pins, fed from
# the net two levels above its nearest ungated leaf, so that it arrives ahead
# of the registers and is delayed to its target like a group. Hung on a leaf's
# parent it came 48 ps after the registers.
set leaves {}
foreach group [register_groups] {
  set driver [[lindex $group 0] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [[$driver getFirstOutput] getNet]
  }
}

set db_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm rclk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach net $leaves {
    lassign [[net_driver $net] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $net
      set best_distance $distance
    }
  }
  set hook [[input_iterm [net_driver $best]] getNet]
  if {[llength [$hook getBTerms]] == 0} {
    set hook [[input_iterm [net_driver $hook]] getNet]
  }

  set buffer [odb::dbInst_create $block $db_master clkbuf_macro_$macro_index]
  set net    [odb::dbNet_create $block clknet_macro_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $hook
  [$buffer findITerm Y] connect $net
  foreach name {rclk wclk} {
    [$inst findITerm $name] connect $net
  }
  set box    [$inst getBBox]
  set offset [expr {2 * $dbu}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {int($pin_x) + $offset}]
  } else {
    set buffer_x [expr {int($pin_x) - $offset}]
  }
  $buffer setLocation $buffer_x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] on clkbuf_macro_$macro_index from [$hook getName]"
  incr macro_index
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register balancing
# ----------------------------------------------------------------------------
# The tree builder balances each clock gate's pin and not the registers
# behind it. It clusters up to four gates 56 um apart onto one buffer, and a
# gate's own subtree adds 68 to 104 ps by its fanout, so registers arrived
# over 65 ps at SS. The groups of registers are padded to the latest here.
balance_clock cts 3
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
puts $report [join [clock_arrival_lines] \n]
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
# optimize_mirroring is left out: in the installed OpenROAD it gives different
# results on the same input (runs/mirroring_determinism.rst), and the stages
# must repeat exactly.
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
