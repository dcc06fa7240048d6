# ============================================================================
# pim_partition_mbist.sdc  --  Memory BIST mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1111 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# MBIST runs in functional mode: test clocking and scan shifting are off.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The BIST bus owns the macros for the whole run.
set_case_analysis 1 [get_ports op_bist]

# The registered BIST select (its QN is low when set) steers every bank
# wrapper's address, data and enable multiplexers to the BIST bus.
set_case_analysis 0 [get_pins {u_control.bist_mode$_SDFF_PN0_/QN}]

# ----------------------------------------------------------------------------
# Ports and margins
# ----------------------------------------------------------------------------
source sdc/pim_partition_common.sdc

# ----------------------------------------------------------------------------
# Scan output
# ----------------------------------------------------------------------------
# Every chain ends on a lockup latch that opens on the falling edge, and the
# tester strobes scan_out only while shifting at 10 ns. The same latch to port
# path is timed against that period in shift, so setup is not checked here.
set_false_path -setup -to [get_ports scan_out*]
