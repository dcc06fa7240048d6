# ============================================================================
# floorplan.tcl  --  Partition outline, macros and pins
# ============================================================================

read_db build/pim_partition/results/2_1_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is four slices of 259 sites (13.986 um) side by side. Its height is
# set so that the routed partition's cells, the macros and the taps fill 54%
# of it:
#
#   height = (growth * cells + macros) / (0.54 * width - taps_per_row * tap_area / row)
#
# with about three taps and endcaps of 0.02916 um2 in each 0.27 um row, as
# tapcell places them 25 um apart. The height is rounded up to an even number
# of rows, and a margin of two rows surrounds the core.
#
# The clock tree, its delay pads, hold buffers and repairs grow the scan
# netlist's cell area by a factor of 1.066 (2,836.3 to 3,023.2 um2) by the
# routed database, as measured in the run record Partition clock tree,
# section 5.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

set row          0.27
set slice_width  [expr {259 * 0.054}]
set core_width   [expr {4 * $slice_width}]
set tap_share    [expr {3 * 0.02916 / $row}]
set growth       1.066
set core_height  [expr {($growth * $cell_area + $macro_area) / (0.54 * $core_width - $tap_share)}]
set core_height  [expr {2 * $row * ceil($core_height / (2 * $row))}]
set margin       [expr {2 * $row}]
set core_x       $margin
set core_y       $margin

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Slice m holds macro m at mid-height. Even slices mirror it (MY) so that its
# pins face east and set it against the slice's west edge. Odd slices keep R0,
# pins facing west, against the slice's east edge. Macros 0 and 3 then lie on
# the core's edges and 1 and 2 stand back to back at the centre.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {u_slice(\d)} [$inst getName] -> slice]} {
    error "macro [$inst getName] belongs to no slice"
  }
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set y      [expr {$core_y + $row * round(($core_height - $height) / (2 * $row))}]
  if {$slice % 2 == 0} {
    set x      [expr {$core_x + $slice * $slice_width}]
    set orient MY
  } else {
    set x      [expr {$core_x + ($slice + 1) * $slice_width - $width}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins are spread evenly along their stretch of edge, in the order given, on
# M5 tracks. place_pin reports every snap to a track, which is expected here.
suppress_message PPL 70

proc spread_pins {names y x0 x1} {
  set step [expr {($x1 - $x0) / [llength $names]}]
  set x    [expr {$x0 + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set die_height [expr {$core_height + 2 * $margin}]

# Column bits of slice m lie above slice m, as 16-bit values in the order
# 2m, 2m+1, 2m+8, 2m+9, each input value beside the output value of the same
# index. col_out_valid ends slice 1's stretch, at the centre.
for {set slice 0} {$slice < 4} {incr slice} {
  set names {}
  foreach value [list [expr {2 * $slice}] [expr {2 * $slice + 1}] [expr {2 * $slice + 8}] [expr {2 * $slice + 9}]] {
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend names "col_in_data\[[expr {16 * $value + $bit}]\]"
    }
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend names "col_out_data\[[expr {16 * $value + $bit}]\]"
    }
  }
  if {$slice == 1} {
    lappend names col_out_valid
  }
  set x [expr {$core_x + $slice * $slice_width}]
  spread_pins $names $die_height $x [expr {$x + $slice_width}]
}

# The clock enters at the centre of the south edge. The operation bus lies to
# its west, BIST status and test pins to its east.
set centre [expr {$core_x + 2 * $slice_width}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.192} \
  -force_to_die_boundary

set west [concat op_valid op_lds op_out op_wen op_enable op_x_zero \
  [bus_bits op_a_sel 2] [bus_bits op_b_sel 2] [bus_bits op_scalar_a 3] [bus_bits op_scalar_b 3] \
  [bus_bits op_raddr_a 6] [bus_bits op_raddr_b 6] [bus_bits op_waddr 6] rst_n]
set east [concat op_bist op_bist_write op_bist_read op_bist_data op_bist_clear op_bist_end \
  [bus_bits op_bist_addr 6] [bus_bits bist_fail 4] bist_done \
  test_mode scan_en [bus_bits scan_in 9] [bus_bits scan_out 9]]
spread_pins $west 0 $core_x [expr {$centre - 0.5}]
spread_pins $east 0 [expr {$centre + 0.5}] [expr {$core_x + $core_width}]

write_db build/pim_partition/results/2_2_floorplan.odb
