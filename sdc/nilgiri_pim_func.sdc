# ============================================================================
# nilgiri_pim_func.sdc  --  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1111  [get_ports clk]
create_clock -name axi_clk -period 2222  [get_ports axi_clk]
create_clock -name tck     -period 20000 [get_ports tck]

# axi_clk is clk divided by two outside the block. The divider and the chip
# routing make its rising edge lag the matching clk edge by 30 to 120 ps.
set_clock_latency -source -min 30  [get_clocks axi_clk]
set_clock_latency -source -max 120 [get_clocks axi_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode with scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] nilgiri_pim_common.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: column, command and scan ports
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set column_inputs  [get_ports col_in_data*]
set column_outputs [get_ports {col_out_data* col_out_valid*}]
set_input_delay  {*}$core_clock -max 720 $column_inputs
set_input_delay  {*}$core_clock -min 0   $column_inputs
set_output_delay {*}$core_clock -max 720 $column_outputs
set_output_delay {*}$core_clock -min 0   $column_outputs

set command_inputs [get_ports {cmd_valid cmd_data*}]
set_input_delay  {*}$core_clock -max 500 $command_inputs
set_input_delay  {*}$core_clock -min 0   $command_inputs

# Scan pins serve only in shift. Here they keep a short budget, so that
# their paths stay timed.
set_input_delay  {*}$core_clock -max 300 [get_ports scan_in*]
set_input_delay  {*}$core_clock -min 0   [get_ports scan_in*]
set_output_delay {*}$core_clock -max 200 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]

# The partitions' chains end on lockup latches that open on the falling edge,
# and the tester strobes scan_out only while shifting at 10 ns. The same paths
# are timed against that period in shift, so setup is not checked here.
set_false_path -setup -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# axi_clk: AXI4-Lite slave
# ----------------------------------------------------------------------------

set axi_clock   [at_mean_arrival axi_clk]
set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$axi_clock -max 1000 $axi_inputs
set_input_delay  {*}$axi_clock -min 0    $axi_inputs
set_output_delay {*}$axi_clock -max 1000 $axi_outputs
set_output_delay {*}$axi_clock -min 0    $axi_outputs
