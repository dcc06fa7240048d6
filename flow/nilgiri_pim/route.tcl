# ============================================================================
# route.tcl  --  Detailed routing on M1 to M7
# ============================================================================

read_db build/nilgiri_pim/results/5_1_grt.odb
source flow/nilgiri_pim/corners.tcl
source flow/nilgiri_pim/stage_report.tcl
set ::clock_tree_built 1
read_sdc sdc/nilgiri_pim_func.sdc
unset_case_analysis [get_ports scan_en]

set drc_report build/nilgiri_pim/reports/5_2_route_drc.rpt
file delete $drc_report

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The layers bound the router too. It reaches M1 pins by pin access only.
set_routing_layers -signal M2-M7 -clock M5-M6
detailed_route \
  -output_drc           $drc_report \
  -drc_report_iter_step 10 \
  -verbose              1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antenna_nets [check_antennas -report_file build/nilgiri_pim/reports/5_2_antennas.rpt]
if {$antenna_nets} {
  error "$antenna_nets nets break antenna rules"
}

write_db build/nilgiri_pim/results/5_2_route.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $drc_report]} {
  set file    [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/nilgiri_pim/results/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/nilgiri_pim/results/5_2_route.spef
}

file delete build/nilgiri_pim/reports/5_2_route.rpt
stage_report 5_2_route - "$markers markers"
