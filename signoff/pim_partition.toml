# ============================================================================
# pim_partition.toml  --  partition sign-off configuration
# ============================================================================

include = "signoff/pim_partition.limits.toml"
design  = "designs/pim_partition.json"

# A placed database can stand in with -D odb=PATH while the layout is built.
[vars]
odb = "build/pim_partition/final/final.odb"

[files]
synth = "build/pim_partition/results/1_synth.v"
odb   = "$odb"
gds   = "build/pim_partition/final/final.gds"

# The locked planned size is twice the specification's 24,000 cells, so the
# ratio is halved to keep the specification's bar of 1.5 x 24,000 cells.
[limits]
size_ratio = 0.75

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Power reads a copy of the register file's view without its placeholder
# energy, and each macro counts the specification's 1.2 mW instead.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/pim_vrf_trace_pkg.sv", "sim/fakeregfile_64x64.sv"]
lib   = { slow = "build/views/fakeregfile_64x64_no_energy.lib", fast = "build/views/fakeregfile_64x64_no_energy.lib", typical = "build/views/fakeregfile_64x64_no_energy.lib" }

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# Power and IR take the workload run's activity over its full-rate
# multiply-add loop alone, which is the specification's peak load.
[power]
from_ns = "workload_loop_start_ns"
to_ns   = "workload_loop_end_ns"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/pim_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/pim_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/pim_partition_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/pim_partition_mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "col_in_*"
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 0.780]

[[timing.port]]
name      = "col_out_*"
modes     = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 0.780]

[[timing.port]]
name      = ["op_*", "rst_n"]
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = "bist_*"
modes     = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["scan_in*", "test_mode", "scan_en"]
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches between clock branches and at every chain end"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no clock mux or reset bypass, and the port keeps its scan interface equal to the top's"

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
module = "pim_sync"
text   = ["if (!rst_n)"]
reason = "the only pim_sync is the MBIST start synchronizer in the top, which ties its rst_n high"
