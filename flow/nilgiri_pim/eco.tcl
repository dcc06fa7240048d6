# ============================================================================
# eco.tcl  --  Slew, hold and capture repair on the routed top
# ============================================================================

read_db build/nilgiri_pim/results/5_2_route.odb
source flow/nilgiri_pim/corners.tcl
source flow/nilgiri_pim/stage_report.tcl
set ::clock_tree_built 1
# Capture mode clocks the AXI domain from clk through the test clock mux,
# which the earlier stages, repaired in func, never timed. Its hold checks
# also cover scan_in into the scan inputs, so the ECO repairs in capture.
read_sdc sdc/nilgiri_pim_capture.sdc
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# After extraction a few data nets run up to 46 ps over the slew limit that
# global-route estimates had met.
foreach corner {slow fast} {
  read_spef -corner $corner build/nilgiri_pim/results/5_2_route.spef
}

# ----------------------------------------------------------------------------
# Netlist before repair
# ----------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}
set before_places [dict create]
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# Nets whose pins changed or moved lose their wires, so that the router
# connects them afresh.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_places $name] || [dict get $before_places $name] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $moved] cells placed or moved, [dict size $touched] nets rerouted"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_report build/nilgiri_pim/reports/5_3_eco_drc.rpt
detailed_route \
  -output_drc           $drc_report \
  -drc_report_iter_step 10 \
  -verbose              1

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db build/nilgiri_pim/results/5_3_eco.odb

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
write_spef build/nilgiri_pim/results/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/nilgiri_pim/results/5_3_eco.spef
}
report_check_types -max_slew -violators > build/nilgiri_pim/reports/5_3_eco_slew.rpt

# The stage report reads axi_clk, which capture mode does not define, so this
# stage writes its own lines in capture mode.
set report [open build/nilgiri_pim/reports/5_3_eco.rpt w]
puts $report "stage              5_3_eco"
puts $report "mode               capture, scan_en free"
foreach corner {slow fast} {
  puts $report [format "%-18s setup WNS %8.1f ps   hold WNS %8.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts $report "router DRC         $markers markers"
close $report
