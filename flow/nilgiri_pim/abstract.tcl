# ============================================================================
# abstract.tcl  --  Top-level abstract LEF and one corner's timing model
# ============================================================================

set corner $::env(NILGIRI_CORNER)

read_db build/nilgiri_pim/final/final.odb
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(NILGIRI_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# One corner is loaded in each session, and the SDC is read without port
# drivers, as for the partition's views.
set abstract_views     1
set ::clock_tree_built 1
read_sdc sdc/nilgiri_pim_func.sdc
unset_case_analysis [get_ports {test_mode scan_en}]
read_spef build/nilgiri_pim/final/final.spef

# The model is written to a draft and takes its own name only once it is
# rewritten, so that a session that stops leaves no model behind.
file mkdir build/nilgiri_pim/abstract
set model build/nilgiri_pim/abstract/nilgiri_pim_$corner.lib
set draft $model.draft
file delete $model
write_timing_model -library_name nilgiri_pim_$corner $draft

# ----------------------------------------------------------------------------
# Check arcs of the model
# ----------------------------------------------------------------------------
# A check arc names its pin, its clock, a setup or hold type on either clock
# edge and a scalar rise or fall constraint. Anything else stops the run.
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}

set in   [open $draft r]
set text [read $in]
close $in

set checks [dict create]
set pin    {}
set clock  {}
set type   {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set clock {}
    set type  {}
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
    set clock $name
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> name]} {
    set type $name
    if {[regexp {^(setup|hold|recovery|removal|skew|nochange|non_seq)_} $type]
        && ![regexp {^(setup|hold)_(rising|falling)$} $type]} {
      error "abstract: $pin has a $type arc, which the derate step does not handle"
    }
  } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
    if {![regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge]} {
      error "abstract: $pin has a $edge constraint in a $type arc"
    }
    if {$template ne "scalar"} {
      error "abstract: $pin $type has a $template constraint, not a scalar"
    }
    if {![dict exists $clock_of $clock]} {
      error "abstract: $pin $type is related to $clock, which is no clock source"
    }
    set delay      [expr {$check eq "setup" ? "max" : "min"}]
    set clock_edge [expr {$clock_edge eq "rising" ? "rise" : "fall"}]
    dict set checks [list $pin [dict get $clock_of $clock] $clock_edge $edge $delay] $type
  }
}
if {![dict size $checks]} {
  error "abstract: no setup or hold arc found in $draft"
}

# ----------------------------------------------------------------------------
# Derates in the input checks
# ----------------------------------------------------------------------------
# write_timing_model leaves the SDC's derates out, as for the partition's
# views, so the model's checks would carry no OCV. Each check constraint is
# raised by what the derates take from the slack of its worst path, from the
# input rising or falling to the check's clock edge, found with the derates
# on and then off, the input delay at 0. Delay arcs are left as written.
#
# The SDC's port budgets refer to a register's clock pin, and such an input
# delay can be replaced only by one of the same clock. Each input therefore
# takes the first clock of its checks that the session accepts.
set launch [dict create]
dict for {key type} $checks {
  lassign $key pin clock
  if {[dict exists $launch $pin]} {
    continue
  }
  if {[catch {set_input_delay 0 -clock $clock [get_ports $pin]} message]} {
    if {![string match "*already has an input delay with a reference pin*" $message]} {
      error $message
    }
    continue
  }
  dict set launch $pin $clock
}
dict for {key type} $checks {
  if {![dict exists $launch [lindex $key 0]]} {
    error "abstract: no clock of its checks could set the input delay of [lindex $key 0]"
  }
}

# A port's own slack serves where its checks all name one clock edge, since
# every path through an input starts there. An input with checks on several
# clocks or edges is searched path by path for each.
set edges_of [dict create]
dict for {key type} $checks {
  lassign $key pin clock clock_edge
  dict set edges_of $pin "$clock $clock_edge" 1
}

proc check_slacks {checks edges_of} {
  set slacks [dict create]
  foreach key [dict keys $checks] {
    lassign $key pin clock clock_edge edge delay
    set port [get_ports $pin]
    if {[dict size [dict get $edges_of $pin]] == 1} {
      set slack [get_property $port slack_${delay}_$edge]
    } else {
      set paths [find_timing_paths -${edge}_from $port -${clock_edge}_to [get_clocks $clock] \
                   -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
    }
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      dict set slacks $key $slack
    }
  }
  return $slacks
}

set derated [check_slacks $checks $edges_of]
unset_timing_derate
set plain [check_slacks $checks $edges_of]

set raise [dict create]
dict for {key type} $checks {
  if {![dict exists $derated $key] || ![dict exists $plain $key]} {
    error "abstract: no [lindex $key 4] path from [lindex $key 0] ([lindex $key 3]) for its $type arc to [lindex $key 1]"
  }
  set delta [expr {[dict get $plain $key] - [dict get $derated $key]}]
  if {$delta < 0.0} {
    error "abstract: the derates improve $key by [format %.3f [expr {-$delta}]]"
  }
  dict set raise $key $delta
}

# ----------------------------------------------------------------------------
# Clock insertion with the partitions' own trees
# ----------------------------------------------------------------------------
# write_timing_model picks each clock's earliest and latest sink with the
# partitions' internal latency (their views' clock tree paths) counted in,
# but writes only the top's part of the way to that sink. Each clock tree
# path is rewritten to the whole latency, which report_clock_latency gives,
# with the derates off as for the model. The model's own value must be the
# network latency of the same sink.
#
# The source latency of axi_clk is removed first, as write_timing_model
# removes it. The report would count it into the network latency as well.
unset_clock_latency -source [all_clocks]
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]

set tree   [dict create]
set clock  {}
set arc    {}
set seen   {}
set number {(-?[0-9.]+)}
foreach line [split $report "\n"] {
  if {[string trim $line] eq "" || [regexp {^\s*min\s+max$} $line] || [regexp {^-+$} $line]
      || [regexp "^\\s*$number skew$" $line]} {
    continue
  } elseif {[regexp {^Clock (\S+)$} $line -> name]} {
    set clock $name
  } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source_edge sink_edge]} {
    set arc  [list $clock $source_edge $sink_edge]
    set seen {}
    dict set tree {*}$arc min internal 0.0
    dict set tree {*}$arc max internal 0.0
  } elseif {[regexp "^\\s*$number\\s+$number source latency$" $line -> low high]} {
    dict set tree {*}$arc min source $low
    dict set tree {*}$arc max source $high
  } elseif {[regexp "^\\s*$number\\s+network latency (\\S+)$" $line -> value sink]} {
    set side [expr {"min" in $seen ? "max" : "min"}]
    lappend seen $side
    dict set tree {*}$arc $side network $value
    dict set tree {*}$arc $side sink    $sink
  } elseif {[regexp "^\\s*$number\\s+$number internal clock latency$" $line -> low high]} {
    dict set tree {*}$arc min internal $low
    dict set tree {*}$arc max internal $high
  } elseif {[regexp "^\\s*$number\\s+$number latency$" $line -> low high]} {
    foreach side {min max} value [list $low $high] {
      set parts [dict get $tree {*}$arc $side]
      set sum [expr {[dict get $parts source] + [dict get $parts network] + [dict get $parts internal]}]
      if {abs($sum - $value) > 0.01} {
        error "abstract: report_clock_latency gives $arc $side a latency of $value, not $sum"
      }
    }
  } else {
    error "abstract: unexpected line in report_clock_latency: $line"
  }
}
if {![dict size $tree]} {
  error "abstract: report_clock_latency gave no clock"
}

# ----------------------------------------------------------------------------
# Model rewrite
# ----------------------------------------------------------------------------
set out     {}
set pin     {}
set clock   {}
set type    {}
set sense   {}
set key     {}
set raised  {}
set trees   {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set clock {}
    set type  {}
    set sense {}
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
    set clock $name
  } elseif {[regexp {^\s*timing_sense : (\w+);} $line -> name]} {
    set sense $name
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> name]} {
    set type $name
  } elseif {[regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge]
            && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    set key [list check [list $pin [dict get $clock_of $clock] [expr {$clock_edge eq "rising" ? "rise" : "fall"}] \
                           $edge [expr {$check eq "setup" ? "max" : "min"}]]]
  } elseif {[regexp {^(min|max)_clock_tree_path$} $type -> side]
            && [regexp {^\s*cell_(rise|fall)\((\w+)\)} $line -> edge template]} {
    if {$template ne "scalar" || ![dict exists $clock_of $pin] || $sense ni {positive_unate negative_unate}} {
      error "abstract: $pin $type ($sense, $edge) is not a scalar on a clock port"
    }
    set source_edge [expr {$sense eq "positive_unate" ? $edge : ($edge eq "rise" ? "fall" : "rise")}]
    set key [list tree [list [dict get $clock_of $pin] $source_edge $edge] $side]
  } elseif {$key ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    if {[lindex $key 0] eq "check"} {
      set delta [dict get $raise [lindex $key 1]]
      lappend raised $delta
      set value [expr {$value + $delta}]
    } else {
      lassign $key - arc side
      if {![dict exists $tree {*}$arc $side network]} {
        error "abstract: report_clock_latency has no $side latency for $arc"
      }
      set parts [dict get $tree {*}$arc $side]
      if {abs([dict get $parts network] - $value) > 0.01} {
        error "abstract: $pin $type ($sense, $edge) is $value, not the network latency [dict get $parts network] to [dict get $parts sink]"
      }
      set value [expr {[dict get $parts network] + [dict get $parts internal]}]
      lappend trees [format "%s %s %s %s: %.2f to %.2f ps (%s)" $pin $type $sense $edge \
                       [dict get $parts network] $value [dict get $parts sink]]
    }
    set line "$head[format %.5f $value]$tail"
    set key {}
  }
  lappend out $line
}
if {[llength $raised] != [dict size $checks] || ![llength $trees]} {
  error "abstract: [llength $raised] of [dict size $checks] check constraints and [llength $trees] clock tree paths rewritten"
}
set text [join $out "\n"]
regsub {\{} $text "\{\n  /* Generated by flow/nilgiri_pim/abstract.tcl: write_timing_model, setup and hold constraints raised by the top's derates, clock tree paths with the partitions' internal latency */" text
set file [open $model w]
puts -nonewline $file $text
close $file
file delete $draft

set sorted [lsort -real $raised]
puts [format "abstract: %d check constraints raised by the derates, %.2f to %.2f ps" \
        [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
foreach line $trees {
  puts "abstract: clock tree path $line"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/nilgiri_pim/abstract/nilgiri_pim.lef
}
