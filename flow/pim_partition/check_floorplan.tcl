# ============================================================================
# check_floorplan.tcl  --  Placed partition against its floorplan targets
# ============================================================================

if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database build/pim_partition/results/3_place.odb
}
read_db $database

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures 0

proc check {condition message} {
  global failures
  if {$condition} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The core is sized for 54% on the routed partition. The clock tree, its
# pads, hold buffers and repairs still add about 8.7% to the placed cells
# (2,781.5 to 3,023.2 um2 in the last full build), so the placed cell area is
# grown by that factor before the figure is held to the band. A point or two
# either way is placement's own; more means the outline no longer fits.
set utilization_min  52.0
set utilization_max  56.0
set routed_growth    1.087
set keep_out         1.08
set top_layer        M6

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set used    0.0
set cells   0.0
set macros  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used   [expr {$used + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cells [expr {$cells + $area}]
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set routed      [expr {100.0 * ($used + ($routed_growth - 1.0) * $cells) / $core_area}]
check [expr {$routed >= $utilization_min && $routed <= $utilization_max}] \
  [format "utilization %.1f%% placed, %.1f%% routed (cells x %.3f) within %.0f..%.0f%%" \
    $utilization $routed $routed_growth $utilization_min $utilization_max]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set slice_width [expr {[$core dx] / 4}]
set centre      [expr {[$core xMin] + 2 * $slice_width}]
check [expr {[llength $macros] == 4}] "[llength $macros] macros, 4 expected"

foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {![regexp {u_slice(\d)} $name -> slice]} {
    check 0 "$name belongs to no slice"
    continue
  }
  if {$slice % 2 == 0} {
    set orient MY
    set edge   [expr {[$core xMin] + $slice * $slice_width}]
    set side   [$box xMin]
  } else {
    set orient R0
    set edge   [expr {[$core xMin] + ($slice + 1) * $slice_width}]
    set side   [$box xMax]
  }
  check [expr {[$macro getOrient] eq $orient}] "$name orientation [$macro getOrient], $orient expected"
  check [expr {abs($side - $edge) <= 1}] \
    [format "%s edge at %.3f um, slice edge at %.3f um" $name [um $side] [um $edge]]
  check [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name placement status [$macro getPlacementStatus]"

  # Keep-out
  set margin  [expr {round($keep_out * $dbu) - 1}]
  set x0      [expr {[$box xMin] - $margin}]
  set y0      [expr {[$box yMin] - $margin}]
  set x1      [expr {[$box xMax] + $margin}]
  set y1      [expr {[$box yMax] + $margin}]
  set inside  {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend inside [$inst getName]
    }
  }
  check [expr {[llength $inside] == 0}] \
    "$name keep-out of $keep_out um holds [llength $inside] cells [lrange $inside 0 4]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Column bits of value v belong to slice (v mod 8) / 2 and lie on the north
# edge above it. Every other signal pin lies on the south edge, the clock at
# its centre. Signal pins stay at or below the top layer, and the supply pins
# are straps on it.
set tech      [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set box   [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {[$layer getName] ne $top_layer} {
        lappend misplaced "$name on [$layer getName]"
      }
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend misplaced "$name on [$layer getName]"
    } elseif {[regexp {^col_(?:in|out)_data\[(\d+)\]$} $name -> bit]} {
      set slice [expr {(($bit / 16) % 8) / 2}]
      set x0    [expr {[$core xMin] + $slice * $slice_width}]
      if {[$box yMax] != [$die yMax] || [$box xMin] < $x0 || [$box xMax] > $x0 + $slice_width} {
        lappend misplaced "$name outside slice $slice on the north edge"
      }
    } elseif {$name eq "col_out_valid"} {
      if {[$box yMax] != [$die yMax]} {
        lappend misplaced "$name off the north edge"
      }
    } elseif {[$box yMin] != [$die yMin]} {
      lappend misplaced "$name off the south edge"
    } elseif {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2 - $centre) > $dbu} {
      lappend misplaced "clk more than 1 um from the south centre"
    }
  }
}
check [expr {[llength $misplaced] == 0}] "pin sides, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
check [expr {[$max_layer getRoutingLevel] == $top_level}] \
  "signal routing up to [$max_layer getName], $top_layer expected"

set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
}
check [expr {[llength $above] == 0}] "supply grid up to $top_layer, [llength $above] shapes above"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $unconnected] == 0}] \
  "supply pins on a net, [llength $unconnected] unconnected [lrange $unconnected 0 4]"

foreach supply {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $supply} message]}]
  check $grid_ok "check_power_grid on $supply"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures checks failed on $database"
  exit 1
}
puts "check_floorplan: all checks passed on $database"
