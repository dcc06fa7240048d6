# ============================================================================
# finish.tcl  --  Fill, supplies and hand-off files
# ============================================================================

read_db build/nilgiri_pim/results/5_3_eco.odb
source flow/nilgiri_pim/corners.tcl
source flow/nilgiri_pim/stage_report.tcl
set ::clock_tree_built 1
read_sdc sdc/nilgiri_pim_func.sdc
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: decap placed after routing can break spacing to wires.
# Each Vt's implant needs fill of its own flavour.
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
file mkdir build/nilgiri_pim/final
write_db      build/nilgiri_pim/results/6_final.odb
write_db      build/nilgiri_pim/final/final.odb
write_def     build/nilgiri_pim/final/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] build/nilgiri_pim/final/final.v

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set markers "-"
set drc_report build/nilgiri_pim/reports/5_3_eco_drc.rpt
if {[file exists $drc_report]} {
  set file    [open $drc_report]
  set markers "[regexp -all -line {^\s*violation type} [read $file]] markers"
  close $file
}

# The SPEF is read once for each corner, since a single read leaves the fast
# corner's hold some picoseconds off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/nilgiri_pim/final/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/nilgiri_pim/final/final.spef
}

file delete build/nilgiri_pim/reports/6_final.rpt
stage_report 6_final - $markers
