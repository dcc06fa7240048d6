# ============================================================================
# eco.tcl  --  Slew, setup and hold repair on the routed top in all modes
# ============================================================================

read_db build/nilgiri_pim/results/5_2_route.odb
source flow/nilgiri_pim/corners.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M6
set_wire_rc -clock -layers {M5 M6}

set spef    build/nilgiri_pim/results/5_2_route.spef
set modes   {func shift capture mbist}
set summary build/nilgiri_pim/reports/5_3_eco.rpt
file delete $summary

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# Slew is repaired to 85% of the kit's 320 ps, because nets rerouted after
# the ECO have come back up to 16 ps slower. Hold is repaired to the 10 ps
# of the earlier stages: at 15 ps every endpoint that they had left under
# 15 ps took a buffer (946 endpoints in func). A path whose setup slack in
# any mode and corner is under the setup guard takes no hold buffer: at
# 30 ps, capture's hold buffers on scan_in took 28 ps from the func path of
# the same pin into the partitions, which had 59 ps. The cells of a path
# whose hold slack is under the hold guard are left alone by setup repair.
set slew_limit    320.0
set slew_target   [expr {0.85 * $slew_limit}]
set setup_margin  5
set hold_margin   10
set setup_guard   60.0
set hold_guard    30.0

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
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_places  [$inst getName] [$inst getLocation]
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

# Nets whose pins changed, new nets among them, and nets of moved cells
proc changed_nets {} {
  global block before_pins before_places
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_places $name] || [dict get $before_places $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  return [dict values $changed]
}

# Buffers that this ECO added
proc added_buffers {} {
  global block before_places
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_places [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# OpenSTA times one SDC at a time here: this build's multi-mode scenes crash
# on input delays with a reference pin, which every mode's port budgets use.
# A mode is loaded by clearing the timer, reading its SDC, reading the
# routed parasitics again and estimating from placement the nets that they
# leave out: the port nets, which the extraction does not write, and every
# net that the ECO changed. The list of ports with a reference-pin delay
# that the sourced sdc.tcl keeps goes with the cleared constraints. The
# estimates are set up ahead of the incremental global route: set up after
# it, they stopped the repair on nets that it had not routed yet (GRT-0703).
estimate_parasitics -placement

set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend port_nets $net
  }
}

proc load_mode {mode} {
  global spef port_nets
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  set ::clock_tree_built 1
  read_sdc sdc/nilgiri_pim_$mode.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  foreach net [concat $port_nets [changed_nets]] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# {setup WNS, setup TNS, hold WNS, hold TNS} at each corner, in ps
proc mode_figures {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures $corner [list \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  return $figures
}

# Cells and nets on every path whose slack lies under a guard, for setup
# (max) or hold (min), as two dictionaries keyed by name
proc tight_paths {delay guard} {
  set cells [dict create]
  set nets  [dict create]
  foreach path [find_timing_paths -path_delay $delay -slack_max $guard -group_path_count 100000 \
                  -endpoint_path_count 10] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        set net [sta::find_net [get_full_name $pin]]
      } else {
        set net [get_nets -quiet -of_objects $pin]
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
      if {$net ni {"" NULL}} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return [list $cells $nets]
}

# The named cells and nets that still exist, set or unset dont_touch
proc touch_guard {command cells nets} {
  set objects {}
  foreach name [dict keys $nets] {
    set net [sta::find_net $name]
    if {$net ni {"" NULL}} {
      lappend objects $net
    }
  }
  foreach name [dict keys $cells] {
    set cell [sta::find_instance $name]
    if {$cell ni {"" NULL}} {
      lappend objects $cell
    }
  }
  if {[llength $objects]} {
    $command $objects
  }
}

proc write_figures {title figures} {
  global summary modes
  set report [open $summary a]
  puts $report "\n$title"
  puts $report [format "%-8s %-5s %9s %10s %9s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach mode $modes {
    foreach corner {slow fast} {
      puts $report [format "%-8s %-5s %9.1f %10.1f %9.1f %10.1f" $mode $corner {*}[dict get $figures $mode $corner]]
    }
  }
  close $report
}

# ----------------------------------------------------------------------------
# Before repair
# ----------------------------------------------------------------------------
set baseline    [dict create]
set hold_cells  [dict create]
foreach mode $modes {
  load_mode $mode
  dict set baseline $mode [mode_figures]
  set hold_cells [dict merge $hold_cells [lindex [tight_paths min $hold_guard] 0]]
}
write_figures "before repair, routed parasitics, port nets estimated" $baseline
puts "eco: [dict size $hold_cells] cells lie on paths with less than $hold_guard ps of hold slack in some mode"

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# The limits are electrical and the same in every mode. repair_design
# repairs only what breaks a limit, so the limit is tightened for it.
load_mode func
set_max_transition $slew_target [current_design]
repair_design -cap_margin 20

# ----------------------------------------------------------------------------
# Setup and hold, mode by mode
# ----------------------------------------------------------------------------
# Setup comes first in every mode, by sizing alone, with the cells of paths
# that are tight for hold in any mode set dont_touch. Buffer removal would
# take out another mode's hold buffers, and cloning and buffering connect
# to dont_touch nets (ODB-0373). Hold follows with the nets of paths that
# are tight for setup in any mode set dont_touch, so that no hold buffer
# lands on a path that another mode needs fast, such as an AXI input in
# capture.
foreach mode $modes {
  load_mode $mode
  if {[sta::worst_slack -max] < $setup_margin} {
    touch_guard set_dont_touch $hold_cells {}
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
      -skip_buffer_removal -skip_buffering -skip_gate_cloning
    touch_guard unset_dont_touch $hold_cells {}
  }
}

set setup_nets [dict create]
foreach mode $modes {
  load_mode $mode
  lassign [tight_paths max $setup_guard] cells nets
  set setup_nets [dict merge $setup_nets $nets]
}
puts "eco: [dict size $setup_nets] nets lie on paths with less than $setup_guard ps of setup slack in some mode"

proc repair_hold {mode} {
  global setup_nets hold_margin setup_margin
  load_mode $mode
  touch_guard set_dont_touch {} $setup_nets
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  touch_guard unset_dont_touch {} $setup_nets
}

foreach mode $modes {
  repair_hold $mode
}

# ----------------------------------------------------------------------------
# Every mode again
# ----------------------------------------------------------------------------
# A figure is worse when it is negative and below its value before the ECO.
# A mode left with a hold miss is repaired again. Where a mode's setup is
# worse, the ECO's buffers on its failing paths come out again, and the hold
# misses that they answered are listed as conflicts.
proc worse_figures {figures} {
  global baseline modes
  set worse {}
  foreach mode $modes {
    foreach corner {slow fast} {
      foreach before [dict get $baseline $mode $corner] after [dict get $figures $mode $corner] \
              name {"setup WNS" "setup TNS" "hold WNS" "hold TNS"} {
        if {$after < 0.0 && $after < $before - 0.05} {
          lappend worse [list $mode $corner $name $before $after]
        }
      }
    }
  }
  return $worse
}

proc all_figures {} {
  global modes
  set figures [dict create]
  foreach mode $modes {
    load_mode $mode
    dict set figures $mode [mode_figures]
  }
  return $figures
}

set figures [all_figures]
for {set round 1} {$round <= 2} {incr round} {
  set hold_modes  {}
  set setup_modes {}
  foreach item [worse_figures $figures] {
    lassign $item mode corner name before after
    puts [format "eco: round %d, %s %s %s %.1f ps, before the ECO %.1f ps" $round $mode $corner $name $after $before]
  }
  foreach mode $modes {
    foreach corner {slow fast} {
      lassign [dict get $figures $mode $corner] setup_wns setup_tns hold_wns hold_tns
      lassign [dict get $baseline $mode $corner] setup_before
      if {$hold_wns < 0.0 && $mode ni $hold_modes} {
        lappend hold_modes $mode
      }
      if {$setup_wns < 0.0 && $setup_wns < $setup_before - 0.05 && $mode ni $setup_modes} {
        lappend setup_modes $mode
      }
    }
  }
  if {![llength $hold_modes] && ![llength $setup_modes]} {
    break
  }

  foreach mode $setup_modes {
    load_mode $mode
    set added [dict create]
    foreach inst [added_buffers] {
      dict set added [$inst getName] $inst
    }
    set undone {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 10] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          set name [get_full_name [get_cells -of_objects $pin]]
          if {[dict exists $added $name] && $name ni $undone} {
            lappend undone $name
          }
        }
      }
    }
    if {[llength $undone]} {
      remove_buffers {*}[lmap name $undone {get_cells $name}]
      puts "eco: $mode setup, [llength $undone] added buffers removed: [lrange $undone 0 9]"
    }
  }
  foreach mode $hold_modes {
    repair_hold $mode
  }
  set figures [all_figures]
}
write_figures "after repair, before routing, changed nets estimated" $figures

set conflicts [worse_figures $figures]
set report [open $summary a]
puts $report "\nhold buffers and other buffers added: [llength [added_buffers]]"
puts $report "figures worse than before the ECO: [llength $conflicts]"
foreach item $conflicts {
  puts $report [format "  %s %s %s %.1f ps, before %.1f ps" {*}[lrange $item 0 2] [lindex $item 4] [lindex $item 3]]
}
close $report

# ----------------------------------------------------------------------------
# Placement of the changes
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move.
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
set touched [changed_nets]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets rerouted"

# Registers, latches and clock gates that abut a new, moved or resized cell
# in its row lose their wires as well, since the router found no access
# point on two register pins of untouched nets there (DRT-1231).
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
# wire a new neighbour has left without an access point. The answer widens
# with each stop: after the first, the nets of every cell within 3 um of a
# named cell lose their wires (a wire of a neighbouring net can cover the
# access point as well as the pin's own); after the second, every signal
# and clock wire goes and the route starts from the global route's guides,
# as the first detailed route did. A third stop ends the step with an error.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Clock rules
# The route leaves nets with a non-default rule (the tree builder's double
# spacing, and the partition trunk's rule) short of that rule's spacing where
# they reach their M1 and M2 pins beside the rails, and does not count it;
# any later route of the same wires reports every such place. The ECO of the
# trunk-rule trial ended at 731 markers, 708 of them on clock nets, and the
# router ripped up signal nets around them, 9 of which it left shorted. The
# rules are taken off before the route, as in the partition's ECO. Their
# nets keep their routed wires; a net that has lost its wire here, or that
# the router rips up, is routed without its rule, and the count of the first
# kind is written to the log.
set ruled   0
set unwired 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    if {[$net getWire] eq "NULL"} {
      incr unwired
    }
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "eco: rule taken off $ruled nets, $unwired of them without a wire"

set drc_report build/nilgiri_pim/reports/5_3_eco_drc.rpt
set dbu        [$block getDbUnitsPerMicron]
set window     [expr {3 * $dbu}]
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
  if {$attempt == 1} {
    set named {}
    foreach {match pin} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no cell $name for the router's pin $pin"
      }
      lappend named $inst
    }
    set cells 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} {
        continue
      }
      set near [$other getBBox]
      foreach inst $named {
        set box [$inst getBBox]
        if {[$near xMax] >= [$box xMin] - $window && [$near xMin] <= [$box xMax] + $window
            && [$near yMax] >= [$box yMin] - $window && [$near yMin] <= [$box yMax] + $window} {
          incr cells
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
          break
        }
      }
    }
    set count [destroy_wires [dict values $nets]]
    puts "eco: route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, $count more nets of $cells cells within 3 um rerouted"
  } else {
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    set count [destroy_wires [dict values $nets]]
    puts "eco: route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, all $count routed nets rerouted from their guides"
  }
}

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

# The extracted parasitics cover the changed nets
set spef build/nilgiri_pim/results/5_3_eco.spef
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  dict set before_places [$inst getName] [$inst getLocation]
}
write_figures "after the ECO, extracted parasitics" [all_figures]

load_mode func
set report [open $summary a]
puts $report "\nrouter DRC         $markers markers"
puts $report [format "slew, least slack  %.1f ps against %.0f ps" [sta::max_slew_check_slack] [sta::max_slew_check_limit]]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
