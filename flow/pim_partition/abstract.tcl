# ============================================================================
# abstract.tcl  --  Abstract LEF and one corner's timing model
# ============================================================================

set corner $::env(PARTITION_CORNER)
set stage  $::env(PARTITION_ABSTRACT)
set views  $::env(PARTITION_VIEWS)

if {$stage eq "place"} {
  read_db build/pim_partition/results/3_place.odb
} else {
  read_db build/pim_partition/final/final.odb
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(PARTITION_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The SDC is read without port drivers, since write_timing_model would add the
# clock port's driver to every arc. One corner is loaded in each session, so
# that the fast view keeps its own clock-to-output.
set abstract_views 1
if {$stage eq "place"} {
  read_sdc sdc/pim_partition_func.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc sdc/pim_partition_func.sdc
  read_spef build/pim_partition/final/final.spef
}
unset_case_analysis [get_ports {test_mode scan_en}]

write_timing_model -library_name pim_partition_$corner $views/pim_partition_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pim_partition.lef
}
