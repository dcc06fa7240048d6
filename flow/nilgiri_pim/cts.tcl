# ============================================================================
# cts.tcl  --  Clock trunk, register branches and timing repair
# ============================================================================

read_db build/nilgiri_pim/results/3_place.odb
source flow/nilgiri_pim/corners.tcl
source flow/nilgiri_pim/stage_report.tcl
read_sdc sdc/nilgiri_pim_func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M5-M6

# The platform's clock wire estimate is 51 ohm/um. Clock nets are routed on
# M5 (19 ohm/um) and M6 (12 ohm/um), and estimated on both.
set_wire_rc -clock -layers {M5 M6}

# Every buffer of the top's clock comes from the partition tree's family, so
# that its delay scales from the fast to the slow corner as the partition's
# insertion does. BUFx12f trims a delay line by a few picoseconds.
set clock_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set trim_buffer  [$db findMaster BUFx12f_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# The partition pins and the test input of the axi_clk mux leave clk while
# the trees are built, since the builder would otherwise balance the
# partitions as macros and walk through the mux into the AXI registers. The
# test input goes back onto the clk pin's net afterwards, so that in the
# test modes the AXI registers see clk through the same branch as axi_clk.
set clock_net       [[$block findBTerm clk] getNet]
set partition_pins  {}
set test_clock_pins {}
set clock_sinks     {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend partition_pins $iterm
  } elseif {[string match AO22* [$master getName]]} {
    lappend test_clock_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend clock_sinks $iterm
  }
}
if {[llength $partition_pins] != 8 || [llength $test_clock_pins] != 1} {
  error "clk reaches [llength $partition_pins] partitions and [llength $test_clock_pins] clock muxes, expected 8 and 1"
}
foreach iterm [concat $partition_pins $test_clock_pins] {
  $iterm disconnect
}

set mux       [[lindex $test_clock_pins 0] getInst]
set axi_net   [[$mux findITerm Y] getNet]
set axi_sinks {}
foreach iterm [$axi_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_sinks $iterm
  }
}

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------
# A binary tree of BUFx12 on a line 4 um below the partition clock pins. Each
# buffer stands midway between the outermost pins that it serves and each
# pin has a leaf buffer of its own, so every partition sees the same
# buffers and wire lengths from the clk pin. Every trunk net has exactly
# its two children as loads: a third load on one side, such as the top's
# own branch, made that half of the partitions 20 ps later at SS.
set trunk_index 0
set trunk_y     [expr {[lindex [[lindex $partition_pins 0] getAvgXY] 2] - 4 * $dbu}]

proc trunk_branch {parent pins} {
  global block clock_buffer trunk_index trunk_y
  set xs {}
  foreach pin $pins {
    lappend xs [lindex [$pin getAvgXY] 1]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]

  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_trunk_$trunk_index]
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
puts "cts: partition trunk of $trunk_index buffers"

# ----------------------------------------------------------------------------
# Register branches
# ----------------------------------------------------------------------------
# Each clock's registers form a branch of their own: a root buffer feeds a
# driver for the free registers and a driver for the clock gates' clock
# pins. The tree builder then builds a tree on each of those nets and on
# each gate's output, and the delay lines below balance the gated against
# the free registers and the branch against the partitions.
proc new_buffer {name master input x y} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc register_branch {name parent sinks} {
  global block clock_buffer free_registers gated_registers
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set root  [new_buffer clkbuf_${name}_root  $clock_buffer $parent $x $y]
  set free  [new_buffer clkbuf_${name}_free  $clock_buffer [output_net $root] $x $y]
  set gates [new_buffer clkbuf_${name}_gates $clock_buffer [output_net $root] $x $y]

  set tree_nets [list [output_net $free] [output_net $gates]]
  set gate_count 0
  set free_registers($name)  {}
  set gated_registers($name) {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $iterm connect [output_net $gates]
      set gated_net [[$inst findITerm GCLK] getNet]
      lappend tree_nets $gated_net
      foreach load [$gated_net getITerms] {
        if {[$load isInputSignal]} {
          dict set gated_registers($name) [[$load getInst] getName] 1
        }
      }
      incr gate_count
    } else {
      $iterm connect [output_net $free]
      dict set free_registers($name) [$inst getName] 1
    }
  }
  puts "cts: $name branch of [expr {[llength $sinks] - $gate_count}] free sinks and $gate_count clock gates"

  # A driver left without loads goes again
  foreach driver [list $free $gates] {
    set net [output_net $driver]
    if {[llength [$net getITerms]] == 1} {
      set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  return $tree_nets
}

set tree_nets [concat \
  [register_branch clk $clock_net $clock_sinks] \
  [register_branch axi $axi_net $axi_sinks] \
  [list [[$block findBTerm tck] getNet]]]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# With both corners loaded the builder takes its dummy loads from a Liberty
# cell that it cannot map to a master (CTS-0118), so it runs without them.
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
clock_tree_synthesis \
  -clk_nets               [join $tree_names " "] \
  -root_buf               BUFx12_ASAP7_75t_L \
  -buf_list               BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -no_insertion_delay \
  -repair_clock_nets

foreach iterm $test_clock_pins {
  $iterm connect $clock_net
}

# ----------------------------------------------------------------------------
# Delay lines
# ----------------------------------------------------------------------------
# A delay line is a chain of BUFx12 ahead of one buffer of a branch. Its
# error is a list of latency differences, the slow corner's first. Stages
# are added until the slow corner's error turns positive, each round adding
# 70% of the stages that the last round's delay per stage says are missing.
# Stages are then swapped for the faster BUFx12f, one at a time from the far
# end, while the largest error falls, and the line one stage shorter is kept
# instead where its largest error is smaller. Every step is measured after
# legalization, because the legalizer spreads the stages.
proc add_stage {inst name} {
  global clock_buffer
  set input [$inst findITerm A]
  set net   [$input getNet]
  lassign [$inst getLocation] x y
  set stage [new_buffer $name $clock_buffer $net $x $y]
  $input disconnect
  $input connect [output_net $stage]
  return $stage
}

proc remove_stage {stage} {
  set input  [[$stage findITerm A] getNet]
  set output [output_net $stage]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

proc legalized_errors {error_proc} {
  detailed_placement
  estimate_parasitics -placement
  return [{*}$error_proc]
}

proc worst_error {errors} {
  return [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
}

proc balance_line {inst name error_proc} {
  global clock_buffer trim_buffer
  set errors [legalized_errors $error_proc]
  set start  $errors
  set stages {}
  set step   0.0
  while {[lindex $errors 0] < 0.0 && [llength $stages] < 60} {
    set count 1
    if {$step > 0.0} {
      set count [expr {max(1, int(0.7 * -[lindex $errors 0] / $step))}]
    }
    for {set index 0} {$index < $count} {incr index} {
      set head [expr {[llength $stages] ? [lindex $stages end] : $inst}]
      lappend stages [add_stage $head clkbuf_${name}_[llength $stages]]
    }
    set previous $errors
    set errors   [legalized_errors $error_proc]
    set step     [expr {([lindex $errors 0] - [lindex $previous 0]) / $count}]
    if {$step <= 0.0} {
      error "cts: $count stages ahead of [$inst getName] added no delay"
    }
  }

  # The full line, trimmed by swaps while its error falls
  set swaps 0
  foreach stage [lreverse $stages] {
    $stage swapMaster $trim_buffer
    set trimmed [legalized_errors $error_proc]
    if {[worst_error $trimmed] >= [worst_error $errors]} {
      $stage swapMaster $clock_buffer
      set errors [legalized_errors $error_proc]
      break
    }
    set errors $trimmed
    incr swaps
  }

  # The line one stage shorter, untrimmed, where that is better
  if {[llength $stages]} {
    set full  [lmap stage $stages {[$stage getMaster] getName}]
    foreach stage $stages {
      $stage swapMaster $clock_buffer
    }
    remove_stage [lindex $stages end]
    set shorter [legalized_errors $error_proc]
    if {[worst_error $shorter] < [worst_error $errors]} {
      set stages [lrange $stages 0 end-1]
      set errors $shorter
      set swaps  0
    } else {
      set head [expr {[llength $stages] > 1 ? [lindex $stages end-1] : $inst}]
      lset stages end [add_stage $head clkbuf_${name}_[expr {[llength $stages] - 1}]]
      foreach stage $stages master $full {
        $stage swapMaster [[ord::get_db] findMaster $master]
      }
      set errors [legalized_errors $error_proc]
    }
  }
  puts [format "cts: %s line of %d stages (%d BUFx12f), errors %s ps, from %s ps" $name [llength $stages] $swaps \
    [join [lmap error $errors {format %+.1f $error}] " "] [join [lmap error $start {format %+.1f $error}] " "]]
  return $errors
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The gated registers of each branch are balanced to its free registers
# first. The clk branch then meets the partitions' mean register insertion,
# the partition pins plus the midpoint of the earliest and latest register
# in the view of each corner, and the axi_clk branch meets the clk branch.
nominal_clocks

# Clock pins of the registers named in a dictionary
proc named_clock_pins {names} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $names [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc branch_errors {branch clock} {
  global free_registers gated_registers
  set free  [named_clock_pins $free_registers($branch)]
  set gated [named_clock_pins $gated_registers($branch)]
  set errors {}
  foreach corner {slow fast} {
    lappend errors [expr {[lindex [pin_latency $free $corner $clock] 1] - [lindex [pin_latency $gated $corner $clock] 1]}]
  }
  return $errors
}

proc clk_errors {} {
  set errors {}
  foreach corner {slow fast} {
    set pins      [lindex [pin_latency [partition_clock_pins] $corner clk] 1]
    set insertion [partition_mean_insertion $::env(PARTITION_[string toupper $corner]_LIB)]
    set top       [lindex [pin_latency [register_clock_pins clk] $corner clk] 1]
    lappend errors [expr {$top - $pins - $insertion}]
  }
  return $errors
}

# The AXI registers see axi_clk through the mux in the functional modes and
# clk in the test modes. Both are held to the clk branch.
proc axi_errors {} {
  global free_registers gated_registers
  set errors {}
  foreach corner {slow fast} {
    set clk [lindex [pin_latency [register_clock_pins clk] $corner clk] 1]
    set axi [lindex [pin_latency [register_clock_pins axi_clk] $corner axi_clk] 1]
    lappend errors [expr {$axi - $clk}]
  }
  set axi_pins [named_clock_pins [dict merge $free_registers(axi) $gated_registers(axi)]]
  set clk_pins [named_clock_pins [dict merge $free_registers(clk) $gated_registers(clk)]]
  set_case_analysis 1 [get_ports test_mode]
  foreach corner {slow fast} {
    set clk [lindex [pin_latency $clk_pins $corner clk] 1]
    set axi [lindex [pin_latency $axi_pins $corner clk] 1]
    lappend errors [expr {$axi - $clk}]
  }
  set_case_analysis 0 [get_ports test_mode]
  return $errors
}

foreach {branch clock} {clk clk axi axi_clk} {
  if {![dict size $free_registers($branch)] || ![dict size $gated_registers($branch)]} {
    continue
  }
  set errors [legalized_errors [list branch_errors $branch $clock]]
  set side   [expr {[lindex $errors 0] < 0.0 ? "free" : "gates"}]
  if {$side eq "free"} {
    balance_line [$block findInst clkbuf_${branch}_free] ${branch}_free_delay [list branch_errors $branch $clock]
  } else {
    balance_line [$block findInst clkbuf_${branch}_gates] ${branch}_gates_delay \
      [list apply {{branch clock} {lmap error [branch_errors $branch $clock] {expr {-$error}}}} $branch $clock]
  }
}
balance_line [$block findInst clkbuf_clk_root] clk_delay clk_errors
balance_line [$block findInst clkbuf_axi_root] axi_delay axi_errors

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
# optimize_mirroring is left out: in the installed OpenROAD it gives different
# results on the same input (runs/mirroring_determinism.rst), and the stages
# must repeat exactly.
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
