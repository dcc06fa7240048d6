# ============================================================================
# nilgiri_pim_common.sdc  --  Constraints shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Uncertainty and derates
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file macros are seen only when the partitions are read flat.
# Their Liberty has a typical corner alone, so they carry 10% each way.
set register_files [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $register_files]} {
  set_timing_derate -cell_delay -early 0.90 $register_files
  set_timing_derate -cell_delay -late  1.10 $register_files
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing view is written without drivers, because write_timing_model
# would add the clock port's driver to every arc.
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# tck: JTAG, timed at the TCK pin
# ----------------------------------------------------------------------------

set jtag_budget [expr {0.40 * [get_property [get_clocks tck] period]}]

set_input_delay  -clock tck -max $jtag_budget [get_ports {tms tdi}]
set_input_delay  -clock tck -min 0            [get_ports {tms tdi}]
set_output_delay -clock tck -max $jtag_budget [get_ports tdo]
set_output_delay -clock tck -min 0            [get_ports tdo]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Every reset pin is asynchronous to its clock: rst_n and axi_rst_n are
# sampled by two-stage synchronizers, trst_n clears the TAP directly.
# A bound keeps the pin-to-synchronizer wire short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n trst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and tck
# ----------------------------------------------------------------------------

# MBIST start goes from the TAP to clk through a synchronizer, and done and
# busy come back the same way. The fail bits are sampled only once the
# synchronized done is high. Each crossing keeps a short bound and no hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
