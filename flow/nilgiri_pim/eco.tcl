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
# Wires
# ----------------------------------------------------------------------------
# The global route is brought up to date for the changed nets, and then every
# signal and clock wire is destroyed, so that the detailed route starts from
# the guides as the first detailed route did, with the clock rules in force.
# An incremental route, which kept the wires of untouched nets, failed three
# ways on this top: it stopped on DRT-1231 at u_ucode.g_word[30].g_byte[2].
# byte_value[3]/SE in its third pass (untouched net; also with the nets of
# every cell within 3 um rerouted, and with the clock rules on or off); it
# reported every place where the first route had left a ruled clock net short
# of its rule's spacing at pin access (708 of 731 markers); and with the rules
# taken off it ended at 27 markers, 9 of them shorts on M2 between new and
# old nets, unchanged over its last passes (runs/rebuild_103.rst). The guides
# of untouched nets are those of the first route, which ended at 0 markers.
set touched [changed_nets]
puts "eco: [llength $touched] nets changed"

global_route -end_incremental

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of all $rerouted routed nets destroyed"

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
