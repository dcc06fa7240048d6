# ============================================================================
# export_netlist.tcl  --  Netlist of a database for flat timing
# ============================================================================

read_db $::env(CHECK_DB)

# Taps, fill and decap have no timing view
set block    [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] && $name ni $physical} {
    lappend physical $name
  }
}

file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "export_netlist: $::env(CHECK_NETLIST) from $::env(CHECK_DB), [llength $physical] physical masters left out"
