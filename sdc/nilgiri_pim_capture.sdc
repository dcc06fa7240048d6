# ============================================================================
# nilgiri_pim_capture.sdc  --  At-speed capture mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 1111  [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture mode, AXI domain on clk
set_case_analysis 1 [get_ports test_mode]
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
# clk: AXI4-Lite slave through the test clock mux
# ----------------------------------------------------------------------------

# The 1000 ps AXI budget belongs to the 2222 ps axi_clk and would leave
# 81 ps here. The tester drives and strobes all clk pins with one timing
# set, so the AXI pins take the command pins' 500 ps.
set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$core_clock -max 500 $axi_inputs
set_input_delay  {*}$core_clock -min 0   $axi_inputs
set_output_delay {*}$core_clock -max 500 $axi_outputs
set_output_delay {*}$core_clock -min 0   $axi_outputs
