# ============================================================================
# global_route.tcl  --  Global routing and repair on its parasitics
# ============================================================================

read_db build/nilgiri_pim/results/4_1_cts.odb
source flow/nilgiri_pim/corners.tcl
source flow/nilgiri_pim/stage_report.tcl
set ::clock_tree_built 1
read_sdc sdc/nilgiri_pim_func.sdc
unset_case_analysis [get_ports scan_en]

set congestion build/nilgiri_pim/reports/5_1_congestion.rpt
file delete $congestion

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Clock nets keep to M5 and M6, one layer each way, so that both halves of
# the partition trunk run on the same layers. With M4 to M7 the router put
# one half on M4 and the other on M6, and the partition clock pins came
# 19 ps apart at SS.
set_routing_layers -signal M2-M7 -clock M5-M6

# The partition trunk's nets are built by cts.tcl, not by the tree builder,
# so they carry no non-default rule and were routed at minimum spacing. In
# build I of 2222945 a signal net ran 131 um on M6 beside clknet_trunk_8 and
# gave it 7.8 fF of coupling, so that partitions 4 and 5 saw their clock up
# to 16.6 ps later at FF after detailed routing than at global routing. Each
# trunk net gets minimum width and four times the minimum spacing on M5 and
# M6, twice elsewhere.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set trunk_rule [odb::dbTechNonDefaultRule_create $block TRUNK_NDR]
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [$tech findLayer $name]
  set rule  [odb::dbTechLayerRule_create $trunk_rule $layer]
  $rule setWidth [$layer getWidth]
  set factor [expr {$name in {M5 M6} ? 4 : 2}]
  $rule setSpacing [expr {$factor * [$layer getSpacing]}]
}
set trunk_nets 0
foreach net [$block getNets] {
  if {[string match clknet_trunk_* [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
if {$trunk_nets != 15} {
  error "global_route: $trunk_nets trunk nets found, 15 expected"
}
puts "global_route: trunk rule on $trunk_nets nets"
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
pin_access
global_route -congestion_report_file $congestion -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
# Slew keeps a margin, since extraction after detailed routing put two
# high-fanout nets 14 ps over the limit that estimates had met.
repair_design -slew_margin 10 -cap_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold  -hold_margin  10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules and the library no diode, so
# the check runs only to show that nothing is left to repair.
set antenna_nets [check_antennas -report_file build/nilgiri_pim/reports/5_1_antennas.rpt]
if {$antenna_nets} {
  error "$antenna_nets nets break antenna rules"
}

check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Overflow and report
# ----------------------------------------------------------------------------
# Each overflowing gcell is one item of the congestion report. A route with
# overflow is reported but not saved, so that detailed routing never starts
# from it.
set overflow 0
if {[file exists $congestion]} {
  set file     [open $congestion]
  set overflow [regexp -all {<item>} [read $file]]
  close $file
}

# The estimates are kept for the reports of one corner a session
estimate_parasitics -global_routing -spef_file build/nilgiri_pim/results/5_1_grt.spef
file delete build/nilgiri_pim/reports/5_1_grt.rpt
stage_report 5_1_grt "$overflow gcells" -
if {$overflow} {
  error "global route leaves $overflow gcells with overflow"
}

write_db build/nilgiri_pim/results/5_1_grt.odb
