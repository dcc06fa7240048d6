# ============================================================================
# abstract.tcl  --  Top-level abstract LEF and one corner's timing model
# ============================================================================

set corner $::env(NILGIRI_CORNER)

read_db build/nilgiri_pim/final/final.odb
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(NILGIRI_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# One corner is loaded in each session, and the SDC is read without port
# drivers, as for the partition's views.
set abstract_views     1
set ::clock_tree_built 1
read_sdc sdc/nilgiri_pim_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
read_spef build/nilgiri_pim/final/final.spef

file mkdir build/nilgiri_pim/abstract
write_timing_model -library_name nilgiri_pim_$corner build/nilgiri_pim/abstract/nilgiri_pim_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/nilgiri_pim/abstract/nilgiri_pim.lef
}
