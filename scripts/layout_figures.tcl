# ============================================================================
# layout_figures.tcl  --  Area, Vt, channel and scan figures of a database
# ============================================================================

read_db $::env(CHECK_DB)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
file delete $::env(CHECK_FIGURES)
set figures [open $::env(CHECK_FIGURES).part w]
puts $figures "database         $::env(CHECK_DB)"
puts $figures "design           [$block getName]"

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ============================================================================
# Area and threshold voltage
# ============================================================================
# Utilization as the flow reports it: cells, taps and macros over the core,
# fill and decap left out. Standard cells alone over the core less the
# macros are given beside it.
set cells       0
set slvt        0
set cell_area   0.0
set tap_area    0.0
set macro_area  0.0
set partitions  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$name eq "pim_partition"} {
      lappend partitions $inst
    }
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set core      [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

puts $figures [format "core_um2         %.1f" $core_area]
puts $figures [format "macro_um2        %.1f" $macro_area]
puts $figures [format "tap_um2          %.1f" $tap_area]
puts $figures [format "cell_um2         %.1f" $cell_area]
puts $figures [format "utilization_pct  %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $figures [format "cell_density_pct %.2f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $figures "cells            $cells"
puts $figures "slvt_cells       $slvt"
puts $figures [format "slvt_pct         %.2f" [expr {100.0 * $slvt / $cells}]]

# ============================================================================
# Channels between partitions
# ============================================================================
if {[llength $partitions]} {
  set boxes {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set widths {}
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set overlap [expr {min([lindex $west 3], [lindex $east 3]) - max([lindex $west 2], [lindex $east 2])}]
    if {$overlap <= 0} {
      error "[lindex $west 4] and [lindex $east 4] are not side by side"
    }
    set width [um [expr {[lindex $east 0] - [lindex $west 1]}]]
    lappend widths $width
    puts $figures [format "channel          %-14s %-14s %.3f" [lindex $west 4] [lindex $east 4] $width]
  }
  puts $figures [format "channel_min_um   %.3f" [tcl::mathfunc::min {*}$widths]]
  puts $figures [format "channel_max_um   %.3f" [tcl::mathfunc::max {*}$widths]]
}

# ============================================================================
# Scan chains
# ============================================================================
# From each scan_in port the chain is traced through buffers and inverters
# to the one scan element that each net feeds: a flip-flop's SI or a lockup
# latch's D. It ends at a scan_out port. Inputs of a partition are its own
# chains and are not followed.
proc next_elements {net} {
  set found {}
  set nets  [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts $figures "scan_flops       $scan_flops"

set traced 0
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} {
    continue
  }
  set net     [[$block findBTerm $bterm] getNet]
  set flops   0
  set lockups 0
  set end     ""
  while {$end eq ""} {
    set found [next_elements $net]
    if {[llength $found] == 0 && $flops == 0 && $lockups == 0} {
      set end "none"
      break
    }
    if {[llength $found] != 1} {
      set end "broken after [expr {$flops + $lockups}] elements, [llength $found] next"
      break
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "flop"} {
      incr flops
      set net [[$object findITerm QN] getNet]
    } else {
      incr lockups
      set net [[$object findITerm Q] getNet]
    }
    if {$flops + $lockups > $scan_flops + 1000} {
      set end "loop"
    }
  }
  if {$end eq "none"} {
    continue
  }
  puts $figures "chain            $chain $flops $lockups $end"
  incr traced $flops
}
puts $figures "scan_flops_traced $traced"

close $figures
file rename -force $::env(CHECK_FIGURES).part $::env(CHECK_FIGURES)
puts "layout_figures: $::env(CHECK_FIGURES)"
