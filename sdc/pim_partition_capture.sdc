# ============================================================================
# pim_partition_capture.sdc  --  At-speed capture mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1111 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Capture mode: test mode is on.
set_case_analysis 1 [get_ports test_mode]

# Scan flip-flops take their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
