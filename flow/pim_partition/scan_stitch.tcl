# ============================================================================
# scan_stitch.tcl  --  Scan chains stitched in placement order
# ============================================================================

read_db build/pim_partition/results/3_place.odb
source flow/pim_partition/corners.tcl
source flow/pim_partition/stage_report.tcl
read_sdc sdc/pim_partition_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Flip-flops are taken clock branch by clock branch (the root clock or one
# clock gate's output). Branches follow their centroids in bands of 14 um from
# south to north, alternating east and west, and the flip-flops of a branch
# follow the same pattern in bands of 2.16 um. The order is then cut into nine
# chains whose lengths differ by one at most.
proc snake_key {x y band} {
  set row [expr {int($y / $band)}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

set branches {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
}

set branch_order {}
dict for {branch flops} $branches {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $flops]
  lassign [snake_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {14.0 * $dbu}]] row x
  lappend branch_order [list $row $x $branch]
}
set branch_order [lsort -real -index 1 $branch_order]
set branch_order [lsort -integer -index 0 $branch_order]

set ordered {}
foreach entry $branch_order {
  set branch [lindex $entry 2]
  set keyed  {}
  foreach flop [dict get $branches $branch] {
    lassign [$flop getLocation] x y
    lassign [snake_key $x $y [expr {2.16 * $dbu}]] row key
    lappend keyed [list $row $key $flop]
  }
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# scan_out is tied low in the RTL, and scan_in drives nothing before the
# chains, so neither got a buffer in placement. Each gets one at its pin.
proc port_buffer {block master name net_in net_out bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm Y] connect $net_out
  set box  [$bterm getBBox]
  set core [$block getCoreArea]
  set x    [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y    [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

set tie_net [[$block findBTerm "scan_out\[0\]"] getNet]
foreach bterm [$tie_net getBTerms] {
  $bterm disconnect
}
foreach iterm [$tie_net getITerms] {
  odb::dbInst_destroy [$iterm getInst]
}
odb::dbNet_destroy $tie_net

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A DLLx1 lockup latch, open while its clock is low, follows every change of
# branch and ends every chain, on the clock of the flip-flop before it. The
# last flip-flop of a chain is never the first stage of a synchronizer.
set chains  9
set total   [llength $ordered]
set latch   [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0

# Placement kept the tie untouched for repair, which also locks its pins
[$block findNet scan_tie_low] setDoNotTouch 0

proc add_lockup {block master name data clock location} {
  set lockup [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_q]
  [$lockup findITerm D]   connect $data
  [$lockup findITerm CLK] connect $clock
  [$lockup findITerm Q]   connect $net
  $lockup setLocation {*}$location
  $lockup setPlacementStatus PLACED
  return $net
}

file mkdir build/pim_partition/final
set description [open build/pim_partition/final/scan_chains.txt w]
puts $description "# scan_chains.txt written by flow/pim_partition/scan_stitch.tcl"
puts $description "# Every SDFHx1 inverts (SI to QN) and every DLLx1 passes its data through."
puts $description "# Columns: chain, position, kind, instance, clock net before the tree"

set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first   [expr {$chain * $total / $chains}]
  set members [lrange $ordered $first [expr {($chain + 1) * $total / $chains - 1}]]
  set last [lindex $members end]
  if {[regexp {meta} [$last getName]]} {
    set members [linsert [lrange $members 0 end-1] 0 $last]
  }
  if {[regexp {meta} [[lindex $members end] getName]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
  lappend sizes [llength $members]

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
  port_buffer $block $buffer_master scan_in_buffer_$chain [$scan_in getNet] $previous $scan_in

  set previous_clock ""
  set position       0
  foreach flop $members {
    set clock [[$flop findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name     scan_lockup_${chain}_$lockups
      set previous [add_lockup $block $latch $name $previous $previous_clock $previous_location]
      puts $description [format "%d %4d lockup %s %s" $chain [incr position] $name [$previous_clock getName]]
      incr lockups
    }
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    puts $description [format "%d %4d flop   %s %s" $chain [incr position] [$flop getName] [$clock getName]]
    set previous          [[$flop findITerm QN] getNet]
    set previous_clock    $clock
    set previous_location [$flop getLocation]
  }

  set name     scan_lockup_${chain}_$lockups
  set previous [add_lockup $block $latch $name $previous $previous_clock $previous_location]
  puts $description [format "%d %4d lockup %s %s" $chain [incr position] $name [$previous_clock getName]]
  incr lockups

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $scan_out connect $port_net
  port_buffer $block $buffer_master scan_out_buffer_$chain $previous $port_net $scan_out
}
close $description

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set tie [$block findInst scan_tie_low]
set tie_net [[$tie findITerm L] getNet]
if {[llength [$tie_net getITerms]] > 1} {
  error "scan inputs are left on the tie after stitching"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

set longest  [tcl::mathfunc::max {*}$sizes]
set shortest [tcl::mathfunc::min {*}$sizes]
if {$longest > 400 || $shortest < 0.95 * $longest} {
  error "chains of $shortest to $longest flip-flops"
}
puts "scan_stitch: $chains chains of $shortest to $longest flip-flops, $lockups lockup latches"

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement
repair_design

detailed_placement
# optimize_mirroring is left out: in the installed OpenROAD it gives different
# results on the same input (runs/mirroring_determinism.rst), and the stages
# must repeat exactly.
check_placement -verbose
global_connect

write_db build/pim_partition/results/4_1_stitch.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report [open build/pim_partition/reports/4_1_stitch.rpt w]
puts $report "scan chains        $chains of $shortest to $longest flip-flops, $lockups lockup latches"
puts $report "clocks             ideal"
close $report
stage_report 4_1_stitch - -
