# ============================================================================
# place.tcl  --  Top-level placement, scan chains and timing
# ============================================================================

read_db build/nilgiri_pim/results/2_3_pdn.odb

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(NILGIRI_SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(PARTITION_SLOW_LIB)
read_sdc sdc/nilgiri_pim_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# buffer_ports and repair_design leave a constant net alone, so the two test
# inputs stay free until the design is repaired. Timing repair and the
# report hold them as the functional mode does.
unset_case_analysis [get_ports {test_mode scan_en}]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density 0.50 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's scan flip-flops form four chains of equal length. Chain j starts
# beside the partitions' chain j on the net of scan_in[j] and ends at
# scan_out[72+j]. Flip-flops are taken branch by branch of the clock, the
# branches in the order of their mean x and the flip-flops of a branch from
# west to east. A lockup latch on the launching branch's clock follows every
# change of branch, and no chain ends on the first stage of a synchronizer.
set db    [ord::get_db]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set branch_x {}
foreach flop $flops {
  set branch [[[$flop findITerm CLK] getNet] getName]
  dict lappend branch_x $branch [lindex [$flop getLocation] 0]
}
set ordered {}
foreach flop $flops {
  set branch [[[$flop findITerm CLK] getNet] getName]
  set xs     [dict get $branch_x $branch]
  set mean   [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  lappend ordered [list $mean $branch [lindex [$flop getLocation] 0] $flop]
}
set ordered [lsort -index 2 -integer [lsort -index 1 $ordered]]
set ordered [lsort -index 0 -real $ordered]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

set chains    4
set length    [expr {int(ceil([llength $ordered] / double($chains)))}]
set latch     [$db findMaster DLLx1_ASAP7_75t_L]
set lockups   0

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  while {[regexp {(meta|rst_meta_n)} [[lindex $members end 3] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set previous [[[$block findInst u_partition0] findITerm "scan_in\[$chain\]"] getNet]
  set previous_clock ""
  foreach member $members {
    set flop  [lindex $member 3]
    set clock [[$flop findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name   "scan_lockup_${chain}_$lockups"
      set lockup [odb::dbInst_create $block $latch $name]
      set net    [odb::dbNet_create $block ${name}_q]
      [$lockup findITerm D]   connect $previous
      [$lockup findITerm CLK] connect $previous_clock
      [$lockup findITerm Q]   connect $net
      $lockup setLocation {*}[$flop getLocation]
      $lockup setPlacementStatus PLACED
      set previous $net
      incr lockups
    }
    set scan_in [$flop findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous       [[$flop findITerm QN] getNet]
    set previous_clock $clock
  }

  # The chain's end takes over the port's buffer from the tie that drives it
  set net    [[$block findBTerm "scan_out\[[expr {72 + $chain}]\]"] getNet]
  set buffer ""
  while {$buffer eq ""} {
    set driver [driver_of $net]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan_out\[[expr {72 + $chain}]\] is not driven through buffers from a tie"
    }
    set input [[$driver getInst] findITerm A]
    if {[string match TIE* [[[[driver_of [$input getNet]] getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
    } else {
      set net [$input getNet]
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
}

set tie [$block findInst scan_tie_low]
if {[llength [[[$tie findITerm L] getNet] getITerms]] > 1} {
  error "scan inputs are left on the tie after stitching"
}
odb::dbInst_destroy $tie
puts "scan chains: $chains of up to $length flip-flops, $lockups lockup latches"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

estimate_parasitics -placement
repair_design

set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 10

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
detailed_placement
# optimize_mirroring is left out: in the installed OpenROAD it gives different
# results on the same input (runs/mirroring_determinism.rst), and the stages
# must repeat exactly.
check_placement -verbose

# Repair buffers join the supplies here, after the grid stage
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db build/nilgiri_pim/results/3_place.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set cells 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}

set report build/nilgiri_pim/reports/3_place.rpt
set out [open $report w]
puts $out [format "top cells        %d (partitions, taps and endcaps not counted)" $cells]
puts $out [format "top cell area    %.1f um2" $area]
puts $out [format "scan chains      %d of up to %d flip-flops, %d lockup latches" $chains $length $lockups]
puts $out "timing           func mode, slow corner, clocks ideal"
close $out

report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
