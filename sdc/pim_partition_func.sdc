# ============================================================================
# pim_partition_func.sdc  --  Functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1111 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: test clocking and scan shifting are off.
set_case_analysis 0 [get_ports {test_mode scan_en}]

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
