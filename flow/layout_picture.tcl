# ============================================================================
# layout_picture.tcl  --  SVG picture of a routed database
# ============================================================================
# Cells, hardened partitions with their register files, the top supply
# straps and the pins, drawn to scale. PICTURE_MACROS names a file of macro
# boxes inside the partition (written by a run with PICTURE_MACROS_OUT); a
# run on the partition itself draws its own macros.

read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set scale [expr {double($::env(PICTURE_PIXELS_PER_UM))}]
set die_w [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_h [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc px {value} {
  global scale
  return [format %.2f [expr {$value * $scale}]]
}

# SVG's y axis points down
proc rect {file x0 y0 x1 y1 style} {
  global die_h
  set x [expr {min($x0, $x1)}]
  set y [expr {$die_h - max($y0, $y1)}]
  set w [expr {abs($x1 - $x0)}]
  set h [expr {abs($y1 - $y0)}]
  puts $file "<rect x='[px $x]' y='[px $y]' width='[px $w]' height='[px $h]' $style/>"
}

proc box_um {box} {
  global dbu
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Macro boxes of the partition, for the top's picture
# ----------------------------------------------------------------------------
if {[info exists ::env(PICTURE_MACROS_OUT)]} {
  set out [open $::env(PICTURE_MACROS_OUT) w]
  puts $out "size [format %.3f $die_w] [format %.3f $die_h]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts $out "macro [$inst getName] [box_um [$inst getBBox]]"
    }
  }
  close $out
}

set partition_macros {}
if {[info exists ::env(PICTURE_MACROS)] && $::env(PICTURE_MACROS) ne ""} {
  set in [open $::env(PICTURE_MACROS)]
  foreach line [split [read $in] "\n"] {
    switch [lindex $line 0] {
      size  { lassign [lrange $line 1 2] partition_w partition_h }
      macro { lappend partition_macros [lrange $line 2 5] }
    }
  }
  close $in
}

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
set svg [open $::env(PICTURE_FILE) w]
puts $svg "<svg xmlns='http://www.w3.org/2000/svg' width='[px $die_w]' height='[px $die_h]'>"
rect $svg 0 0 $die_w $die_h "fill='#101018'"

# Standard cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]
      || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  rect $svg {*}[box_um [$inst getBBox]] "fill='#7a8a9a'"
}

# Partitions and register files
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$master getName] ne "pim_partition"} {
    rect $svg $x0 $y0 $x1 $y1 "fill='#c89a30' stroke='#f0c040' stroke-width='1'"
    continue
  }
  rect $svg $x0 $y0 $x1 $y1 "fill='#203048' stroke='#80b0ff' stroke-width='2'"
  set orient [$inst getOrient]
  foreach macro $partition_macros {
    lassign $macro mx0 my0 mx1 my1
    if {$orient in {MY R180}} {
      lassign [list [expr {$partition_w - $mx1}] [expr {$partition_w - $mx0}]] mx0 mx1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$partition_h - $my1}] [expr {$partition_h - $my0}]] my0 my1
    }
    rect $svg [expr {$x0 + $mx0}] [expr {$y0 + $my0}] [expr {$x0 + $mx1}] [expr {$y0 + $my1}] \
      "fill='#c89a30' stroke='#f0c040' stroke-width='1'"
  }
}

# Supply straps on the highest layer that carries them
set layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getRoutingLevel] 1
      }
    }
  }
}
set top_level [lindex [lsort -integer -decreasing [dict keys $layers]] 0]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  if {[$net getSigType] eq "POWER"} {
    set colour "#e04040"
  } else {
    set colour "#40a0e0"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getRoutingLevel] != $top_level} {
        continue
      }
      rect $svg {*}[box_um $wire] "fill='$colour' fill-opacity='0.25'"
    }
  }
}

# Pins, enlarged so that each edge's groups show
set pin_size [expr {max(0.6, 2.0 / $scale)}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      rect $svg [expr {$cx - $pin_size}] [expr {$cy - $pin_size}] \
        [expr {$cx + $pin_size}] [expr {$cy + $pin_size}] "fill='#40e070'"
    }
  }
}

puts $svg "</svg>"
close $svg
exit
