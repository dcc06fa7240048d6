# ============================================================================
# write_netlist.tcl  --  Verilog netlist of a placed database
# ============================================================================

read_db $::env(SCAN_DATABASE)

# Tap cells have no function and no model
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(SCAN_NETLIST)
