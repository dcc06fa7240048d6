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

The figures below come from one `make signoff` of commit `32e5055` from a clean
checkout with an empty build folder, which rebuilt both levels to GDS, ECOs included,
and ran every check (runs/clean_rebuild.rst, figures in runs/signoff.csv). The
partition is **signed off** (SIGNOFF PASS, 27 checks). The top is **not signed off**:
func and mbist hold at FF, one slew pin and port skew in capture miss, and across the
hierarchy the clock skew and port-register insertion at SS and the partition's
utilization miss the specification. Each miss stands in `signoff/pending`.

Later commits change the flow where those misses come from, and have been run on
their own but not yet in a clean rebuild: the partition's tree balances registers
rather than clock-gate pins (runs/partition_tree.rst, skew 49.2 ps at sign-off), the
partition outline is sized for 54% after routing (runs/outline_resize.rst, placed
only), the top's trunk is balanced to the partition's mean insertion with BUFx12
lines and its ECO repairs every mode (runs/top_clock_eco.rst, runs/top_trunk_route.rst),
and the flat-timing script times as the sign-off does (runs/flat_timing.rst). A build
of the top with the new trunk, the all-mode ECO and the registered AXI read address on
the clean rebuild's partition (commit `24cf35e`, runs/top_trunk_route.rst) passed every
item of the sign-off's slack, clocks and electrical groups (setup +39.8 ps, hold
+6.7 ps, port skew 21.2 ps) and the clock-skew check across the hierarchy (89.1 ps at
SS); its other sign-off groups were not run, and flat timing still reads 3.1 ps of
hold miss on `col_in_data` into the partitions at FF.

### RTL freeze

The RTL was frozen at commit `20285e4`. Two changes followed, each with a failing
check as its reason: the lane's accumulate-loop assertion waits for the first reset
(the top's gate simulation failed from random starts, commit `39f6384`), and the AXI
slave registers the read address before its decode (capture setup missed by 26.7 ps
at SS, commit `44c8615`).

The outline was resized after the partition's clock tree was rebuilt, inside the
outline goals, for the 1.066 growth in cell area from the scan netlist to the routed
database that runs/partition_tree.rst measured. Neither level has been routed on it
yet (runs/outline_resize.rst). The clean rebuild of `32e5055` used the earlier outline.

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| `pim_partition`, from `ef70cbf` | 57.024 x 133.92 | 55.944 x 132.84, at (0.54, 0.54) | 50.7% placed, about 53.9% expected routed (cells, taps and macros over the core) |
| `nilgiri_pim`, from `ef70cbf` | 537.408 x 163.95 | 536.328 x 162.81, at (0.54, 0.54) | 71.8% placed (partitions counted) |
| `pim_partition`, in the clean rebuild | 57.024 x 127.44 | 55.944 x 126.36 | 57.16% routed |
| `nilgiri_pim`, in the clean rebuild | 537.408 x 157.47 | 536.328 x 156.33 | 71.58% routed |

### Figures against the specification

Unless a row names another run, each figure comes from the clean rebuild of `32e5055`
(runs/clean_rebuild.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| SIGNOFF PASS, partition | every check | PASS, 27 checks | clean rebuild |
| SIGNOFF PASS, top | every check | FAIL: hold, slew and capture port skew open, 24 checks pass | clean rebuild |
| Partition setup / hold, all modes and corners | >= 0 | +26.4 ps / +10.0 ps | clean rebuild |
| Top setup / hold, all modes and corners | >= 0 | +22.6 ps (capture, SS) / -3.3 ps (func and mbist, FF, one endpoint) | clean rebuild |
| Partition cells at synthesis | about 24,000 | 22,069 at LANES = 4 | clean rebuild |
| Top own cells | about 12,000 | 6,379 at synthesis, 13,345 placed | clean rebuild |
| Block placed cells | about 204,000 | 207,609 (8 x 24,283 + 13,345) | clean rebuild |
| Partition utilization | 54% | 57.16% (open); 56.6% with the new tree (runs/partition_tree.rst) | clean rebuild |
| Top channels | at most 12 um | 10.37 um | clean rebuild |
| SLVT share | at most 35% | 23.9% partition, 8.0% top | clean rebuild |
| Clock skew across the hierarchy | 100 ps | 182.2 ps at SS, 85.1 ps at FF (open); 84.7 / 56.0 ps at global route with the new trunk (runs/top_clock_eco.rst) | clean rebuild |
| Port skew | 55.6 ps (limit file) | partition 50.6 ps; top 83.5 ps in capture at SS (open) | clean rebuild |
| Static IR, partition share | 0.4% | 0.213% at 16.19 mW (the workload's full-rate loop) | clean rebuild |
| Static IR, top share | 2.0% | 1.314% VDD at 131.56 mW (bumps as sources) | clean rebuild |
| Static IR at 1.25 times peak power, stacked | 3% per rail | VDD 1.909%, VSS 1.013% (`make ir-peak`) | clean rebuild |
| Scan shift on the final netlists | every chain | 76 of 76 chains, 0 mismatches | clean rebuild |
| BIST from the TAP on the final netlists | 32 macros within 5,000 cycles | all pass in 689 cycles; injected faults named in partitions 5 and 1 | clean rebuild |
| Column to VRF write | at most 9 cycles | 9 (asserted in every bench run) | make test |
| Throughput | one column per 16/LANES cycles | 4.0 cycles at 4 lanes | make test |
| Scan chains | at most 400, within 5% | partition 9 of 238 to 239, top 4 of 329 to 332 | clean rebuild |
| Coverage, lines and branches | 90% | 100% at both levels (4 stated exclusions) | clean rebuild |
| Mutants caught | 85% and 70% | partition 28/30, 19/20; top 30/30, 20/20 | clean rebuild |

## Open

Every miss below also stands in `signoff/pending` with its figure.

- Top hold at FF in func and mbist misses by 3.3 ps on one `scan_in` path, one pin is
  at 359.6 ps against the 320 ps slew limit, and port skew in capture is 83.5 ps at SS
  against 55.6 ps. With the all-mode ECO and the new trunk all three pass
  (runs/top_trunk_route.rst), but not yet in a clean rebuild.
- In that build the global router lays the trunk's root net on M4, outside the clock
  layers, and the partition clock pins spread 9 ps after extraction; flat timing reads
  hold misses of 3.1 ps on `col_in_data` into the partitions at FF. The cause is not
  yet found.
- Clock skew across the hierarchy is 182.2 ps at SS against 100 ps, and the
  port-register insertion of `clk` is +65.3 ps at SS against 55.6 ps. The partition's
  own register spread dominates. The register-balanced partition tree and the new
  trunk bring both inside their limits at global route, not yet at sign-off.
- Partition utilization is 57.16% against 54%. The resized outline is expected to give
  53.9% and has been placed, not routed.
- Flat timing reads the sign-off's failing paths and, in addition, paths into the
  partition that the partition's timing view reads up to 52 ps better at SS than the
  partition itself (runs/flat_timing.rst). Integration should know that the view is
  optimistic on those inputs.
- The TAP is placed near the middle of the south strip, not at its west end as the
  plan places it.
- Three partition mutants survive for stated reasons (runs/mutants.rst), and the
  coverage exclusions for the accumulate loop hold only at LANES = 4.
- Paths and power through the register file rest on its typical-only view and the
  specification's 1.2 mW per macro, so those figures are estimates.
- Release 1.0 has not been made: the top is not signed off and the later flow changes
  need a clean rebuild first.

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
sign-off, MBIST from the TAP on the final netlists, and last the stacked IR drop at 1.25
times peak power. The partition's checks run beside the top's flow. It runs each step
even after a failure and fails at the end if one failed. On 8 cores it took 3 h 18 min
(runs/clean_rebuild.rst).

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
