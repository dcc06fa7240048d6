# ============================================================================
# flat_load.tcl  --  Top and partitions flat, one corner and mode
# ============================================================================

suppress_msg 1212

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design nilgiri_pim

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "pim_partition"} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} {
  error "[llength $partitions] instances of pim_partition, 8 expected"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Without the top's SPEF its nets carry pin capacitance only. That serves
# while the top is not routed, and the reports say so.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
