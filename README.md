# Nilgiri-PIM

Nilgiri-PIM is the processing-in-memory engine of one HBM pseudo-channel, built in
ASAP7 for 900 MHz. The top takes decoded column commands from the channel controller,
steps a 32-entry microcode store loaded over AXI4-Lite, and broadcasts each operation
in lockstep to eight bank-pair partitions. Each partition multiplies and adds the
sixteen FP16 values of every 256-bit column in its lanes, keeps a 64-entry, 256-bit
register file in four `fakeregfile_64x64` macros and returns 256-bit write data to the
bank. Scan, March C- memory BIST for all 32 macros and an IEEE 1149.1 TAP are built in.
`LANES` is 4 (one column every 4 cycles per partition), the value whose first synthesis
count came nearest the specification's estimate.

![Routed top: eight partitions side by side](runs/top_final.png)

The specification, interface, integration notes, memory BIST description, TAP register
map and review table are in `doc/`.

## Status

Both levels are routed, streamed to GDS and run through the whole sign-off command.
The partition is **signed off** (SIGNOFF PASS). The top is **not signed off**: its
open items are listed below and in `signoff/pending`. Figures come from commit
`12c2e49` (with the top ECO's report step mended after it, runs/top_final.rst) and the runs recorded in `runs/` (table in `runs/runs.rst`).

### RTL freeze

The RTL is frozen from this commit. A later RTL change needs a reason from a report,
a review or a failing test. The outlines and the utilization they give are as follows.
The outline was resized after the partition's clock tree was rebuilt, inside the
outline goals, for the 1.066 growth in cell area from the scan netlist to the routed
database that the run record Partition clock tree measured. Neither level has been
routed on it yet (run record Outline resize).

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| `pim_partition` | 57.024 x 133.92 | 55.944 x 132.84, at (0.54, 0.54) | 50.7% placed, about 53.9% expected routed (cells, taps and macros over the core) |
| `nilgiri_pim` | 537.408 x 163.95 | 536.328 x 162.81, at (0.54, 0.54) | 71.8% placed (partitions counted) |

### Figures against the specification

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition cells at synthesis | about 24,000 | 22,069 at LANES = 4 | runs/partition_final.rst |
| Top own cells | about 12,000 | 6,370 at synthesis, 12,867 placed | runs/top_final.rst |
| Partition setup / hold, all modes and corners | >= 0 | +26.4 ps / +10.0 ps | runs/partition_final.rst |
| Top setup / hold, all modes and corners | >= 0 | -26.7 ps (capture setup, SS) / -5.9 ps (func hold, FF); +56.0 ps setup in func at SS | runs/top_final.rst |
| Partition utilization | 54% | 57.2% (open) | runs/partition_final.rst |
| Top channels | at most 12 um | 10.37 um | runs/top_final.rst |
| SLVT share | at most 35% | 23.9% partition, 6.8% top | runs/top_final.rst |
| Clock skew across the hierarchy | 100 ps | 176.3 ps at SS, 79.4 ps at FF (open) | runs/top_final.rst |
| Static IR, partition share | 0.4% | 0.203% at 13.36 mW | runs/partition_final.rst |
| Static IR, top share | 2.0% | 0.505% at 108.9 mW (bumps as sources) | runs/top_final.rst |
| Column to VRF write | at most 9 cycles | 9 (asserted in every bench run) | make test |
| Throughput | one column per 16/LANES cycles | 4.0 cycles at 4 lanes | make test |
| MBIST length | within 5,000 cycles | 689 to 690 cycles | make test |
| Scan chains | at most 400, within 5% | partition 9 of 238 to 239, top 4 of 327 to 329 | runs/top_final.rst |
| Coverage, lines and branches | 90% | 100% at both levels (4 stated exclusions) | make coverage |
| Mutants caught | 85% and 70% | partition 28/30, 19/20; top 30/30, 20/20 | runs/mutants.rst |

## Open

Every miss below also stands in `signoff/pending` with its figure.

- Top timing after the ECO (runs/top_final.rst): capture setup misses by 26.7 ps at SS
  on `s_axi_araddr` to `s_axi_rdata`, and hold from `scan_in` into five scan inputs
  misses by 5.9 ps at FF in func and mbist. One pin is 0.04 ps over the 320 ps slew
  limit. A second ECO round, repairing func hold and capture setup together, is next.
- Port skew at the top is 66.6 ps in func and 79.0 ps in capture against 55.6 ps, and
  clock skew across the hierarchy is 176.3 ps at SS against the specification's
  100 ps (79 to 86 ps at FF). Most of the SS spread is the partition's own 184 to
  291 ps range of register insertion; port-register insertion reads +69.2 ps at SS.
- Flat timing across the hierarchy (`make flat-timing`) shows hold misses of up to
  14.1 ps on the top's `scan_in` paths, and reads capture setup at +27.6 ps where the
  sign-off command reads -26.7 ps. The difference has not been traced.
- The top's gate-level simulation fails from random starts: the lane's accumulate-loop
  assertion in the partition RTL fires before reset has acted. The netlists carry no
  assertion, and the partition's own gate-level run passes. A fix needs an RTL change
  after freeze, with this failing check as its reason.
- Partition utilization is 57.2% against the specification's 54%. Placement gave 53.2%,
  and 2,264 hold buffers and the clock tree added the rest. The outline has since been
  resized for 54% after routing (run record Outline resize), which no routed build has
  confirmed yet.
- The locked `cells` values (48,000 for the partition, 24,000 for the top) are twice the
  specification's estimates. Each configuration sets `size_ratio = 0.75` so that the size
  check holds the specification's bar of 1.5 times the estimate.
- Three partition mutants survive for stated reasons (runs/mutants.rst), and the
  coverage exclusions for the accumulate loop hold only at LANES = 4.
- `make signoff` has not yet run as one command from a clean checkout. Its steps ran one
  by one in this commit's session, and the top's ECO report step was mended without
  running the stage again (runs/top_final.rst).
- Paths and power through the register file rest on its typical-only view and the
  specification's 1.2 mW per macro, so those figures are estimates.

## Building and testing

The test command is `make test`: the model check, the lane unit bench, `signoff run
--only lock,design,bench` at both levels, coverage at both levels, the four-state Icarus
run, the mutation check at both levels and the bench at the other lane count.
`make ci-flow` synthesizes, places and stitches the partition, places the top on the
placed partition's views, runs the floorplan checks and `signoff run --early` at both
levels, and synthesizes the partition at the other lane count. `.ci/run` runs both.

`make signoff` rebuilds both levels to GDS and runs every check: the partition's flow,
views, scan shift simulation and full sign-off, then the top's flow, scan shift
simulation, flat timing, clock skew, layout targets, four-state run, coverage and full
sign-off. It runs each step even after a failure and fails at the end if one failed.
In this commit its steps were run one by one, not yet as one command from a clean
checkout.

| Target | Does |
|---|---|
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make partition-place`, `make nilgiri-place` | each level through placement under `build/` |
| `make partition-final`, `make nilgiri-final` | each level through ECO, fill and GDS |
| `make partition-abstract` | the partition's LEF and Liberty (one corner a session) from its routed database |
| `make partition-check`, `make nilgiri-check` | floorplan targets held on the placed databases |
| `make early` | `signoff run --early` on both placed databases |
| `make scan-shift-partition`, `make scan-shift-top` | scan shift simulation of every chain of the final netlists |
| `make flat-timing`, `make clock-skew`, `make targets` | flat timing, skew and insertion across the hierarchy, and the targets sign-off does not measure |
| `make fourstate` | four-state Icarus run: no control output unknown after reset |
| `make coverage` | line and branch coverage at both levels |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC and scan chain descriptions of both levels in `build/handoff/`, with a manifest; fails on a missing or empty view |
| `make images` | the placement pictures and the routed pictures (cells, partitions with their register files, top supply straps, pins) in `runs/` |

Required tools: `signoff` (the project's sign-off command; only SIGNOFF PASS signs off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 12 or later, KLayout with its
Python module, Python 3.11, GNU make and ImageMagick's `convert`.
