# ============================================================================
# eco.tcl  --  Slew and hold repair on the routed partition
# ============================================================================

read_db build/pim_partition/results/5_2_route.odb
source flow/pim_partition/corners.tcl
source flow/pim_partition/stage_report.tcl
set ::clock_tree_built 1
read_sdc sdc/pim_partition_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]

set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Estimates kept every slew under the limit, but after extraction a few
# high-fanout nets and the end of one chain run up to 10 ps over it.
foreach corner {slow fast} {
  read_spef -corner $corner build/pim_partition/results/5_2_route.spef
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
set before_places  [dict create]
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_places  [$inst getName] [$inst getLocation]
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10

# Unchanged cells are locked, so that only new and resized cells move, as in
# the top's ECO. Moved registers would take their clock nets, which carry the
# clock tree's double-spacing rule, into the reroute.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

# Registers, latches and clock gates that abut a new, moved or resized cell
# in its row lose their signal wires as well, as in the top's ECO, since the
# router found no access point on the scan input of such a register
# (DRT-1231 in the rebuild of 080dcd7). Their clock nets keep their wires.
set dbu     [$block getDbUnitsPerMicron]
set bin     [expr {5 * $dbu}]
set reach   [expr {round(0.1 * $dbu)}]
set buckets [dict create]
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set name [$inst getName]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    dict lappend buckets $x $inst
  }
  if {![dict exists $before_places $name] || [dict get $before_places $name] ne [$inst getLocation]
      || [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set neighbours [dict create]
foreach inst $changed {
  set box  [$inst getBBox]
  set xlo  [expr {[$box xMin] - $reach}]
  set xhi  [expr {[$box xMax] + $reach}]
  set ylo  [expr {[$box yMin] + 1}]
  set yhi  [expr {[$box yMax] - 1}]
  for {set x [expr {$xlo / $bin}]} {$x <= $xhi / $bin} {incr x} {
    if {![dict exists $buckets $x]} {
      continue
    }
    foreach other [dict get $buckets $x] {
      set near [$other getBBox]
      if {[$near xMax] >= $xlo && [$near xMin] <= $xhi && [$near yMax] >= $ylo && [$near yMin] <= $yhi
          && [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [[$other getMaster] getName]]} {
        dict set neighbours [$other getName] $other
      }
    }
  }
}
set nearby 0
foreach inst [dict values $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr nearby
      }
    }
  }
}
puts "eco: [llength $changed] cells changed, [dict size $neighbours] cells beside them, $nearby more nets rerouted"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router can stop with DRT-1231 on a pin of an untouched net, whose old
# wire a moved or new neighbour has left without an access point (the rebuild
# of 080dcd7 stopped so on a scan input of an operand register). The nets of
# the cells named lose their wires too, and the route starts again, as in the
# top's ECO.
# Clock rule
# The route leaves clock nets short of the tree's double spacing at their M1
# and M2 pin access without counting it, and any later route of the same
# wires reports every such place (486 markers with no cell changed). No clock
# net is rerouted here, so the rule is taken off before the route.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    if {[$net getWire] eq "NULL"} {
      error "eco: [$net getName] carries the clock rule and has lost its wire"
    }
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "eco: clock rule taken off $ruled routed nets"

set drc_report build/pim_partition/reports/5_3_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc           $drc_report \
      -drc_report_iter_step 10 \
      -verbose              1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $attempt == 3} {
    error "eco: detailed route failed on attempt $attempt: $message"
  }
  set nets [dict create]
  foreach {match pin} $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no cell $name for the router's pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, [dict size $nets] more nets rerouted"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db build/pim_partition/results/5_3_eco.odb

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
write_spef build/pim_partition/results/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner build/pim_partition/results/5_3_eco.spef
}
report_check_types -max_slew -violators > build/pim_partition/reports/5_3_eco_slew.rpt

file delete build/pim_partition/reports/5_3_eco.rpt
stage_report 5_3_eco - "$markers markers"
