# ============================================================================
# flat_session.tcl  --  Flat slack and clock figures, one corner and mode
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set out    $::env(FLAT_OUT)
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
file mkdir $out

proc owner {name} {
  if {[regexp {^(u_partition\d+)/} $name -> partition]} {
    return $partition
  }
  return top
}

proc ps {value} {
  return [format %.1f $value]
}

# Figures are written under another name and renamed at the end, so that
# a session that stops early leaves no figures behind.
file delete $out/figures.txt $out/worst.rpt
set figures [open $out/figures.part w]
puts $figures "mode             $mode"
puts $figures "corner           $corner"
puts $figures "top_spef         [expr {$::env(FLAT_TOP_SPEF) eq "" ? "none" : $::env(FLAT_TOP_SPEF)}]"
foreach reference [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $reference ,] clock pin
  puts $figures "port $clock reference $pin"
}

# ============================================================================
# Slack
# ============================================================================
puts $figures "setup_wns_ps     [ps [sta::worst_slack -max]]"
puts $figures "setup_tns_ps     [ps [sta::total_negative_slack -max]]"
puts $figures "hold_wns_ps      [ps [sta::worst_slack -min]]"
puts $figures "hold_tns_ps      [ps [sta::total_negative_slack -min]]"

# Worst path and failing endpoints, to set beside the sign-off's. A search
# frees the paths of the one before, so names are taken at once.
set report [open $out/failing.rpt w]
puts $report "Failing endpoints, $mode mode, $corner corner"
foreach {delay label} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts $figures [format "%-16s %s -> %s" ${label}_worst_path \
                   [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
                 -endpoint_path_count 1 -sort_by_slack]
  puts $figures [format "%-16s %d" ${label}_failing [llength $failing]]
  foreach path $failing {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $report [format "%-6s %9s  %-12s %-12s %s -> %s" $label [ps [get_property $path slack]] \
                    [owner $start] [owner $end] $start $end]
  }
}
close $report

# ----------------------------------------------------------------------------
# Paths within one level
# ----------------------------------------------------------------------------
# The top's own paths are the ones that the sign-off times in full, through
# the partitions' timing views, so they are set beside its figures. Paths
# inside a partition compare with the partition's own sign-off.
set top_starts   [all_inputs]
set top_ends     [all_outputs]
set inside_starts {}
set inside_ends   {}
foreach pin [all_registers -clock_pins] {
  if {[owner [get_full_name $pin]] eq "top"} {
    lappend top_starts $pin
  } else {
    lappend inside_starts $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[owner [get_full_name $pin]] eq "top"} {
    lappend top_ends $pin
  } else {
    lappend inside_ends $pin
  }
}
foreach {delay label} {max setup min hold} {
  foreach {level starts ends} [list top $top_starts $top_ends inside $inside_starts $inside_ends] {
    set path [lindex [find_timing_paths -path_delay $delay -from $starts -to $ends \
                        -group_path_count 1 -sort_by_slack] 0]
    puts $figures [format "%-16s %s" ${label}_${level}_wns_ps [expr {$path eq "" ? "none" : [ps [get_property $path slack]]}]]
  }
}

# ----------------------------------------------------------------------------
# Paths across a partition boundary
# ----------------------------------------------------------------------------
# A path crosses when it passes a partition pin. The clock pin is left out,
# because every register path inside a partition passes it.
set boundary {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_cells $partition]] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend boundary $pin
    }
  }
}

set report [open $out/crossing.rpt w]
puts $report "Worst paths across a partition boundary, $mode mode, $corner corner"
foreach {delay label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -through $boundary \
               -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  puts $report ""
  puts $report [format "%-6s %9s  %-12s %-12s %s" $label slack from to "startpoint -> endpoint"]
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    if {$worst eq ""} {
      set worst $slack
    }
    puts $report [format "%-6s %9s  %-12s %-12s %s -> %s" $label [ps $slack] [owner $start] [owner $end] $start $end]
  }
  puts $figures "${label}_crossing_wns_ps [expr {$worst eq "" ? "none" : [ps $worst]}]"
}
close $report

foreach delay {max min} {
  report_checks -path_delay $delay -through $boundary -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $out/crossing.rpt
  report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $out/worst.rpt
}

# ============================================================================
# Clock arrival
# ============================================================================
# The latency of a pin is the arrival of its clock's rising source edge,
# midway between early and late, less the arrival at the clock's own port.
# An ideal source latency (axi_clk) thus drops out.
proc edge_arrival {pin clock} {
  set vertex  [lindex [$pin vertices] 0]
  set found   {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
          dict lappend found $side [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    return ""
  }
  set early [tcl::mathfunc::min {*}[dict get $found min]]
  set late  [tcl::mathfunc::max {*}[dict get $found max]]
  return [expr {($early + $late) / 2.0}]
}

set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set root [edge_arrival $port $name]
  if {$root eq ""} {
    error "clock $name has no propagated arrival at its port"
  }
  dict set clocks $name root   $root
  dict set clocks $name period [get_property $clock period]
}

# ----------------------------------------------------------------------------
# Register and macro clock pins
# ----------------------------------------------------------------------------
set pins [open $out/clock_pins.txt w]
puts $pins "# clock kind owner latency_ps pin"
set latency   {}
set values    {}
set unclocked 0
set untimed   0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64" ? "macro" : "register"}]
  set names [lsort -unique [lmap object [get_property $pin clocks] {get_name $object}]]
  if {![llength $names]} {
    incr unclocked
  }
  foreach clock $names {
    set arrival [edge_arrival $pin $clock]
    if {$arrival eq ""} {
      incr untimed
      continue
    }
    set value [expr {$arrival - [dict get $clocks $clock root]}]
    dict set latency $name $clock $value
    dict lappend values $clock,$kind $value
    dict lappend values $clock,$kind,[owner $name] $value
    puts $pins [format "%-8s %-8s %-12s %8.1f %s" $clock $kind [owner $name] $value $name]
  }
}
close $pins
puts $figures "unclocked_pins   $unclocked"
puts $figures "untimed_pins     $untimed"

proc spread {list} {
  return [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
}
proc mean {list} {
  return [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
}

dict for {clock settings} $clocks {
  if {![dict exists $values $clock,register]} {
    continue
  }
  set registers [dict get $values $clock,register]
  set macros    [expr {[dict exists $values $clock,macro] ? [dict get $values $clock,macro] : {}}]
  set all       [concat $registers $macros]
  puts $figures "clock $clock period_ps       [ps [dict get $settings period]]"
  puts $figures "clock $clock registers       [llength $registers]"
  puts $figures "clock $clock macro_pins      [llength $macros]"
  puts $figures "clock $clock insertion_min_ps [ps [tcl::mathfunc::min {*}$all]]"
  puts $figures "clock $clock insertion_mean_ps [ps [mean $registers]]"
  puts $figures "clock $clock insertion_max_ps [ps [tcl::mathfunc::max {*}$all]]"
  puts $figures "clock $clock skew_registers_ps [ps [spread $registers]]"
  puts $figures "clock $clock skew_ps         [ps [spread $all]]"
  if {[llength $macros]} {
    puts $figures "clock $clock macro_offset_ps [ps [expr {[mean $macros] - [mean $registers]}]]"
  }
  foreach owner [concat top $partitions] {
    if {[dict exists $values $clock,register,$owner]} {
      set list [dict get $values $clock,register,$owner]
      puts $figures "clock $clock level $owner [ps [tcl::mathfunc::min {*}$list]] [ps [mean $list]] [ps [tcl::mathfunc::max {*}$list]]"
    }
  }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, so a register
# that a port reaches directly is held close to that mean.
set port_groups {
  clk     {col_in_data* cmd_valid cmd_data* col_out_data* col_out_valid*}
  axi_clk {s_axi_*}
}
if {![dict exists $clocks axi_clk]} {
  set port_groups [list clk [concat {*}[dict values $port_groups]]]
}
dict for {clock patterns} $port_groups {
  if {![dict exists $values $clock,register]} {
    continue
  }
  set ports   [get_ports $patterns]
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set found   {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      dict set found [get_full_name $cell] $cell
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path startpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      dict set found [get_full_name $cell] $cell
    }
  }
  set mean  [mean [dict get $values $clock,register]]
  set worst 0.0
  set where "none"
  set count 0
  dict for {cell_name cell} $found {
    foreach pin [get_pins -of_objects $cell] {
      set name [get_full_name $pin]
      if {![dict exists $latency $name $clock]} {
        continue
      }
      incr count
      set offset [expr {[dict get $latency $name $clock] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set where $name
      }
    }
  }
  puts $figures "port $clock registers   $count"
  puts $figures "port $clock offset_ps   [ps $worst] $where"
}

# ============================================================================
# Clock-tree slew
# ============================================================================
# The tree is walked from the clock ports through every arc whose far pin is
# still on a clock network, down to the register and macro clock pins.
set seen {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue $source
  }
}
set worst_slew 0.0
set worst_pin  none
for {set index 0} {$index < [llength $queue]} {incr index} {
  set pin  [lindex $queue $index]
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  $name
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" "Latch D to Q"}} {
        continue
      }
      set next [$edge to_pin]
      if {[sta::is_clock $next]} {
        lappend queue $next
      }
    }
    $edges finish
  }
}
puts $figures "clock_tree_pins  [dict size $seen]"
puts $figures "clock_slew_ps    [ps $worst_slew] $worst_pin"

close $figures
file rename -force $out/figures.part $out/figures.txt
puts "flat_session: $mode $corner done"
