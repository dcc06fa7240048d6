# ============================================================================
# place.tcl  --  Timing-driven global and detailed placement
# ============================================================================

read_db build/pim_partition/results/2_4_pdn.odb
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(PARTITION_SLOW_LIBS) {
  read_liberty $lib
}
read_sdc sdc/pim_partition_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Test mode and scan enable are left free here, so that placement and repair
# see the scan paths too. The mode constraints hold them at sign-off.
unset_case_analysis [get_ports {test_mode scan_en}]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M6 -clock M4-M6

# The scan input tie serves every SI pin until the chains are stitched, so
# repair leaves it unbuffered.
set_dont_touch [get_nets scan_tie_low]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven -density 0.64
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
repair_design
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Detailed placement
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

write_db build/pim_partition/results/3_place.odb
