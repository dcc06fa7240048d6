# ============================================================================
# net_layers.tcl  --  Routed length per layer of selected nets
# ============================================================================

read_db $::env(CHECK_DB)
set block   [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set pattern $::env(CHECK_NETS)

# Wire walk
# Each path restarts at a junction or a new path, so only segments between two
# points of one path are counted. Vias add no length.
set found 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  set name [$net getName]
  if {![string match $pattern $name]} {
    continue
  }
  incr found
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net_layers: $name has no wire"
  }
  set length  [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous ""
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set layer [[$decoder getLayer] getName]
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0])
                        + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr length $layer $step
      }
      set previous $point
    }
  }
  set row [format "%-24s %-7s" $name [$net getSigType]]
  foreach layer [lsort [dict keys $length]] {
    append row [format "  %s %8.2f" $layer [expr {double([dict get $length $layer]) / $microns}]]
  }
  puts $row
}
if {!$found} {
  error "net_layers: no net matches $pattern"
}
puts "net_layers: $found nets of $::env(CHECK_DB), lengths in um"
