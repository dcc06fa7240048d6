# ============================================================================
# cts.tcl  --  Clock trunk, register trees and timing repair
# ============================================================================

read_db build/nilgiri_pim/results/3_place.odb
source flow/nilgiri_pim/corners.tcl
source flow/nilgiri_pim/stage_report.tcl
read_sdc sdc/nilgiri_pim_func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire estimate is 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Partition clock pins and the test clock
# ----------------------------------------------------------------------------
# The partitions get their own trunk below. The test input of the axi_clk
# mux leaves clk while the trees are built, since the builder would
# otherwise walk through the mux and take the AXI registers into the clk
# tree. It goes back onto the clk pin's net afterwards, so that in the test
# modes the AXI registers see the same delay from clk as from axi_clk.
set clock_net       [[$block findBTerm clk] getNet]
set partition_pins  {}
set test_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend partition_pins $iterm
  } elseif {[string match AO22* [$master getName]]} {
    lappend test_clock_pins $iterm
  }
}
if {[llength $partition_pins] != 8 || [llength $test_clock_pins] != 1} {
  error "clk reaches [llength $partition_pins] partitions and [llength $test_clock_pins] clock muxes, expected 8 and 1"
}
foreach iterm [concat $partition_pins $test_clock_pins] {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# One tree for each clock and clock gate. The builder's own balancing of
# macros against registers is off, because the partitions are balanced by
# hand below. With both corners loaded the builder takes its dummy loads
# from a Liberty cell that it cannot map to a master (CTS-0118), so it runs
# without them.
clock_tree_synthesis \
  -root_buf               BUFx12_ASAP7_75t_L \
  -buf_list               BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load \
  -no_insertion_delay \
  -repair_clock_nets

foreach iterm $test_clock_pins {
  $iterm connect $clock_net
}

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------
# A binary tree of BUFx12 on a line 4 um below the partition clock pins. Each
# buffer stands midway between the outermost pins that it serves and each
# pin has a leaf buffer of its own, so every partition sees the same
# buffers and wire lengths from the clk pin.
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set trunk_index  0
set trunk_y      [expr {[lindex [[lindex $partition_pins 0] getAvgXY] 2] \
                        - 4 * [$block getDbUnitsPerMicron]}]

proc trunk_branch {parent pins} {
  global block trunk_master trunk_index trunk_y
  set xs {}
  foreach pin $pins {
    lappend xs [lindex [$pin getAvgXY] 1]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]

  set buffer [odb::dbInst_create $block $trunk_master clkbuf_trunk_$trunk_index]
  set net    [odb::dbNet_create $block clknet_trunk_$trunk_index]
  incr trunk_index
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] $trunk_y
  $buffer setPlacementStatus PLACED

  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $net
  } else {
    set half [expr {[llength $pins] / 2}]
    trunk_branch $net [lrange $pins 0 [expr {$half - 1}]]
    trunk_branch $net [lrange $pins $half end]
  }
}

set pins_by_x [lsort -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
}}} $partition_pins]
trunk_branch $clock_net $pins_by_x
set trunk_root [$block findInst clkbuf_trunk_0]
puts "cts: partition trunk of $trunk_index buffers"

# The register tree hangs off the trunk root, so that the two share the
# root buffer's delay.
set register_loads {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ne $trunk_root && $iterm ni $test_clock_pins} {
    lappend register_loads $iterm
  }
}
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect [[$trunk_root findITerm Y] getNet]
}

# ----------------------------------------------------------------------------
# Delay ahead of the register trees
# ----------------------------------------------------------------------------
# BUFx2 stages go in ahead of a tree's root until one more would overshoot.
# A BUFx2 slows down more from the fast to the slow corner than the
# partition's tree does, so no count balances both corners. The count that
# brings the sum of the two corners' mean latencies to the sum of the
# targets leaves equal and opposite errors. Each round inserts 70% of the
# stages that the last round's delay per stage says are missing, and the
# stages are legalized before they are measured. insert_buffer appends a
# number to the names.
proc mean_latency_sum {name} {
  set pins [register_clock_pins $name]
  return [expr {[lindex [pin_latency $pins slow] 1] + [lindex [pin_latency $pins fast] 1]}]
}

proc balance_tree {loads name target} {
  set sta_loads {}
  foreach iterm $loads {
    lappend sta_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

  set stages 0
  set step   0.0
  set sum    [mean_latency_sum $name]
  for {set round 0} {$round < 16} {incr round} {
    if {$step == 0.0} {
      set count 1
    } else {
      set count [expr {int(floor(($target - $sum) / $step + 0.5))}]
    }
    if {$count <= 0} {
      break
    }
    if {$count > 1} {
      set count [expr {int(ceil(0.7 * $count))}]
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $sta_loads -location $location \
        -buffer_name clkbuf_delay_${name}_ -net_name clknet_delay_${name}_
      [[lindex $loads 0] getNet] setSigType CLOCK
      incr stages
    }
    detailed_placement
    estimate_parasitics -placement
    set latest [mean_latency_sum $name]
    set step   [expr {($latest - $sum) / $count}]
    set sum    $latest
    if {$step <= 0.0} {
      error "cts: $count stages ahead of the $name tree added no delay"
    }
  }
  puts [format "cts: %d delay stages ahead of the %s tree, slow and fast means %.1f ps for %.1f ps" \
    $stages $name $sum $target]
}

# The top's registers are balanced to the partitions' registers, that is to
# the partition pins plus the insertion delay that each corner's view gives.
nominal_clocks
estimate_parasitics -placement
set clk_target 0.0
foreach corner {slow fast} {
  set pins_mean  [lindex [pin_latency [partition_clock_pins] $corner] 1]
  set insertion  [partition_insertion $::env(PARTITION_[string toupper $corner]_LIB)]
  set clk_target [expr {$clk_target + $pins_mean + $insertion}]
}
balance_tree $register_loads clk $clk_target

# axi_clk is balanced to the clk registers behind the mux, so that both of
# its inputs see the same delay.
set mux       [[lindex $test_clock_pins 0] getInst]
set axi_loads {}
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_loads $iterm
  }
}
balance_tree $axi_loads axi_clk [mean_latency_sum clk]

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which exists only
# now, so the SDC is read again. That also restores the derates. scan_en is
# left free, so that shift paths get hold repair too. test_mode stays at 0:
# with it free, clk would reach the AXI registers through the mux and
# capture the AXI inputs that are timed against axi_clk.
set ::clock_tree_built 1
read_sdc sdc/nilgiri_pim_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set report [open build/nilgiri_pim/reports/4_1_cts.rpt w]
puts $report "before repair      slow setup WNS [format %.1f [sta::worst_slack -max -corner slow]] ps,\
  fast hold WNS [format %.1f [sta::worst_slack -min -corner fast]] ps"
close $report

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold  -hold_margin  10

detailed_placement
optimize_mirroring
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db build/nilgiri_pim/results/4_1_cts.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The estimates are kept for the reports of one corner a session
estimate_parasitics -placement -spef_file build/nilgiri_pim/results/4_1_cts.spef
stage_report 4_1_cts - -
