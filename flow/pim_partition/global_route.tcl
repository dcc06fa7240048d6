# ============================================================================
# global_route.tcl  --  Global routing and repair on its parasitics
# ============================================================================

read_db build/pim_partition/results/4_2_cts.odb
source flow/pim_partition/corners.tcl
source flow/pim_partition/stage_report.tcl
source flow/pim_partition/clock_balance.tcl
set ::clock_tree_built 1
read_sdc sdc/pim_partition_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]

set congestion build/pim_partition/reports/5_1_congestion.rpt

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
pin_access
global_route -congestion_report_file $congestion -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design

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
set antenna_nets [check_antennas -report_file build/pim_partition/reports/5_1_antennas.rpt]
if {$antenna_nets} {
  error "$antenna_nets nets break antenna rules"
}

check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db build/pim_partition/results/5_1_grt.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Each overflowing gcell is one item of the congestion report.
set overflow 0
if {[file exists $congestion]} {
  set file     [open $congestion]
  set overflow [regexp -all {<item>} [read $file]]
  close $file
}

estimate_parasitics -global_routing
set report [open build/pim_partition/reports/5_1_grt.rpt w]
puts $report [join [clock_arrival_lines] \n]
puts $report ""
close $report
stage_report 5_1_grt "$overflow gcells" -
