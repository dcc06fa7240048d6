# ============================================================================
# nilgiri_pim.toml  --  top-level sign-off configuration
# ============================================================================

include  = ["signoff/nilgiri_pim.limits.toml", "signoff/nilgiri_pim.power.toml", "signoff/nilgiri_pim.logic.toml"]
design   = "designs/nilgiri_pim.json"
patience = 4

# The routed partition's views; CI's early check reads those of the placed
# partition with -D views=build/pim_partition/abstract_place.
[vars]
odb   = "build/nilgiri_pim/final/final.odb"
views = "build/pim_partition/abstract"

[files]
synth = "build/nilgiri_pim/results/1_synth.v"
odb   = "$odb"
gds   = "build/nilgiri_pim/final/final.gds"

# The locked planned size is twice the specification's 12,000 top cells, so
# the ratio is halved to keep the specification's bar of 1.5 x 12,000 cells.
[limits]
size_ratio = 0.75

# ----------------------------------------------------------------------------
# Macros and hardened partitions
# ----------------------------------------------------------------------------
# Power reads a copy of the register file's view without its placeholder
# energy, and each macro counts the specification's 1.2 mW instead.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/pim_vrf_trace_pkg.sv", "sim/fakeregfile_64x64.sv"]
lib   = { slow = "build/views/fakeregfile_64x64_no_energy.lib", fast = "build/views/fakeregfile_64x64_no_energy.lib", typical = "build/views/fakeregfile_64x64_no_energy.lib" }

[[macro]]
name  = "pim_partition"
lef   = "$views/pim_partition.lef"
gds   = "build/pim_partition/final/final.gds"
lib   = { slow = "$views/pim_partition_slow.lib", fast = "$views/pim_partition_fast.lib", typical = "$views/pim_partition_typical.lib" }

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# Power and IR take the workload run's activity over its full-rate
# multiply-add loop alone, which is the specification's peak load. The
# supply sources of this table come from the generated power include.
[power]
from_ns = "workload_loop_start_ns"
to_ns   = "workload_loop_end_ns"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/nilgiri_pim_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/nilgiri_pim_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/nilgiri_pim_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/nilgiri_pim_mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan pins are static outside shift; the tester's budgets stand in the SDCs
# with their reasons.
[[timing.port]]
name      = "scan_in*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = "s_axi_*"
modes     = ["capture"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name       = ["cmd_*", "col_*", "s_axi_*", "scan_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "pim_fp16_align_add"
text   = ["loop_hit ? loop_result", "loop_hit ? loop_difference"]
reason = "unreachable at LANES = 4: loop_hit needs the same part of the same entry in A2 two cycles before, and commands 4 or more cycles apart never give that (the accumulate loop exists at 8 lanes only)"

[[coverage.exclude]]
module = "pim_lane"
text   = ["if (reset_seen && rst_n && m2_valid && loop_hit)"]
reason = "guard of the accumulate-loop assertion, unreachable at LANES = 4 because loop_hit is never set there"

[[coverage.exclude]]
module = "pim_mbist"
text   = ["default: begin"]
reason = "state_t names seven of its eight codes and every transition after rst_n goes to a named one, so no input reaches the eighth"
