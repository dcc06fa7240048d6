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
#
# A net that crosses a partition's edge takes the top's part of its wire
# from the top's SPEF and the rest from the partition's. The top's SPEF is
# read first and never again, because reading it after the partitions'
# replaces such a net's whole wire with the top's part alone.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# Every driver with a load has its wire, in each partition copy too
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "report_parasitic_annotation not read"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [set port [get_ports -quiet $name]] ne ""} {
    set pin [sta::get_port_pin $port]
  }
  if {$pin eq ""} {
    error "unannotated driver $name not found"
  }
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      lappend unannotated $name
      break
    }
  }
  $edges finish
}
if {$::env(FLAT_TOP_SPEF) eq ""} {
  set unannotated [lsearch -all -inline -glob $unannotated u_partition*]
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the top's own registers. The
# sign-off reads each partition as a timing view, so at_mean_arrival sees
# only the top's registers there. Here the partitions' clock inputs are held
# at 0 while the SDC is read, so that it picks its reference register from
# the same set, and are released once it is read.
set partition_clock_pins {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend partition_clock_pins $pin
    }
  }
}
if {![llength $partition_clock_pins]} {
  error "no clock input found inside the partitions"
}
set_case_analysis 0 $partition_clock_pins

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
unset_case_analysis $partition_clock_pins

foreach reference [array names ::clock_arrival::chosen] {
  if {[regexp {^[^,]+,u_partition\d+/} $reference]} {
    error "port budgets refer to a partition register ($reference)"
  }
}

# Analysis as the sign-off sets it
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
