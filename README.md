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

Release 1.0.2 is the commit titled "Release 1.0.2" (`0d749a2`, tag `v1.0.2`); the commits
after it change documents, run records and the top-level bench, and add `make faults`
(runs/seeded_faults.rst). None changes RTL, a constraint or the flow. Both levels are **signed off** on the
databases of build K (runs/rebuild_103.rst) and again on those of build M, one command
from an empty folder at the release commit (below): `signoff run --release`, beside the
locked limits and with the recorded figures of runs/signoff.csv, read on each

    SIGNOFF PASS pim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nilgiri_pim: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0.2 changes no RTL, constraint or floorplan of release 1.0.1 (`b6857dc`, tag
`v1.0.1`). It changes the flow and the bench:

- The partition trunk's 15 nets get a spacing rule of their own before the top's global
  route (four times the minimum spacing on M5 and M6). Without it, signal wires beside
  the trunk on M6 put 9.0 to 16.6 ps more clock delay on partitions 4 to 7 at FF after
  detailed routing, and the top's ECO needed 4,072 hold buffers and ended at 2,601 router
  markers (runs/rebuild_102.rst). With it, the partitions' clock pins lie within 2.7 ps
  at FF and the ECO needs 128 hold buffers.
- The top's ECO destroys every wire after its repair and routes the whole top again
  from the global route's guides, with the clock rules in force. Its incremental route
  had stopped on DRT-1231 on an untouched `u_ucode` scan enable, counted the first
  route's uncounted clock-rule shortfalls, and left 9 shorts between new and old nets
  (runs/rebuild_103.rst). In build K it routed to 0 markers in 50 minutes.
- The partition's ECO takes the clock tree's non-default rule off every routed net before
  its route; it routes with no DRT-1231 and 0 markers (runs/partition_eco_markers.rst).
- The bench counts a VRF read outside MBIST that does not fall at edge c-1 or c of a
  command as an error (runs/mutants.rst).
- The top's timing models raise their checks by the derates and give whole clock tree
  paths (runs/top_model.rst); `scripts/net_layers.tcl` reads a net's routed length by
  layer.

Build K ran `make signoff NUM_CORES=7 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record` and then
`make handoff NUM_CORES=4` in a clone of its own, beside the locked limits:

    SIGNOFF PASS pim_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nilgiri_pim: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

Build K was not one command from an empty folder: it was stopped and started again at
the top's ECO (runs/rebuild_103.rst). **Build M** ran the same command as one command
from an empty folder at the release commit itself (`0d749a2`), on a new machine
(runs/rebuild_0d749a2.rst):

    SIGNOFF PASS pim_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nilgiri_pim: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

Its `--record` rewrote runs/signoff.csv to the same bytes as build K's record, and
`signoff run --release` on build M's databases, against that record, read

    SIGNOFF PASS pim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nilgiri_pim: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`make handoff` followed and ended with status 0 (26 views, manifest at `0d749a2` with no
uncommitted change). `make signoff` took 5 h 18 min.

Release 1.0.1 (tag `v1.0.1`, commit titled "Release 1.0.1") was signed off on build E
of `fe5dd35` (runs/rebuild_nomirror.rst); its README figures are in that commit.

### RTL freeze

The RTL was frozen at commit `20285e4`. Two changes followed, each with a failing
check as its reason: the lane's accumulate-loop assertion waits for the first reset
(the top's gate simulation failed from random starts, commit `39f6384`), and the AXI
slave registers the read address before its decode (capture setup missed by 26.7 ps
at SS, commit `44c8615`).

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| `pim_partition` | 57.024 x 133.92 | 55.944 x 132.84, at (0.54, 0.54) | 54.10% routed (cells, taps and macros over the core) |
| `nilgiri_pim` | 537.408 x 163.95 | 536.328 x 162.81, at (0.54, 0.54) | 72.24% routed (partitions counted) |

### Figures against the specification

Each figure comes from build K (runs/rebuild_103.rst), whose flow files are those of the
release commit `0d749a2`, and build M, one command from empty at `0d749a2`
(runs/rebuild_0d749a2.rst), gave each of them again: the same record, the same stage
reports and the same step results. The layout pictures were drawn from build K.

| Target | Specification | Measured |
|---|---|---|
| SIGNOFF PASS, partition | every check | PASS, 28 checks in `make signoff`; PASS, 29 checks with `--release` |
| SIGNOFF PASS, top | every check | PASS, 29 checks in `make signoff`; PASS, 30 checks with `--release` |
| Partition setup / hold, all modes and corners | >= 0 | +22.8 ps (func, capture and mbist, SS) / +10.0 ps (9.96, FF) |
| Top setup / hold, all modes and corners | >= 0 | +38.4 ps (capture, SS) / +6.4 ps (FF, `u_partition3/bist_done` to `u_mbist.partition_done_q[3]`) |
| Flat setup / hold across the hierarchy | >= 0 | +7.0 ps (capture, SS) / +1.2 ps (FF, the same path) |
| Partition cells at synthesis | about 24,000 | 22,069 at LANES = 4 |
| Top own cells | about 12,000 | 6,379 at synthesis, 10,978 placed, 14,192 final (hold buffers on the partition inputs) |
| Block placed cells | about 204,000 | 205,872 final (8 x 23,960 + 14,192) |
| Partition utilization | 54% | 54.10% |
| Top channels | at most 12 um | 10.37 um |
| SLVT share | at most 35% | 24.05% partition, 7.48% top |
| Clock skew across the hierarchy | 100 ps | 60.0 ps at SS; 39.6 ps at FF on `clk`, 39.5 ps with `axi_clk` (`make clock-skew`) |
| Port-register insertion | 55.6 ps | +15.9 ps at SS, -9.1 ps at FF (`clk`) |
| Port skew | 55.6 ps on `clk` (limit file) | partition 20.7 ps (`clk`; 33.5 ps in shift), top 7.7 ps (`clk`), 8.2 ps (`axi_clk`), 22.2 ps (`tck`) |
| Static IR, partition share | 0.4% | 0.210% VDD, 0.232% VSS at 16.42 mW (the workload's full-rate loop) |
| Static IR, top share | 2.0% | 0.881% VDD, 0.610% VSS at 133.92 mW (bumps as sources) |
| Static IR at 1.25 times peak power, stacked | 3% per rail | VDD 1.363%, VSS 1.052% (`make ir-peak`) |
| Scan shift on the final netlists | every chain | 76 of 76 chains, 0 mismatches |
| BIST from the TAP on the final netlists | 32 macros within 5,000 cycles | all pass; 689 `clk` cycles from the update of START until an AXI read of STATUS shows BIST_BUSY at 0 (DONE rises at the 667th edge, Nilgiri-PIM Memory BIST, section 4); injected faults named (macro 22 in partition 5, macro 4 in partition 1) |
| Column to VRF write | at most 9 cycles | 9 (asserted in every bench run) |
| Throughput | one column per 16/LANES cycles | 4.0 cycles at 4 lanes |
| Scan chains | at most 400, within 5% | partition 9 of 238 to 239, top 4 of 329 to 332 |
| Coverage, lines and branches | 90% | 100% at both levels (4 stated exclusions) |
| Mutants caught | 85% and 70% | partition 93.3% and 100%, top 100% and 100% |

## Open

- Flat hold across the hierarchy is +1.2 ps at FF, on the path from
  `u_partition3/bist_done` to `u_mbist.partition_done_q[3]` (the top's own sign-off
  reads +6.4 ps on it with the partition's model). It meets the target, but with less
  than the 4 to 6 ps by which flat timing has read hold inside a block worse than the
  block alone.
- The top's ECO repairs hold to 10 ps with the changed nets estimated; after its full
  route the top's hold at FF is +6.5 ps. The cause of the incremental route's DRT-1231
  stop on `u_ucode.g_word[30].g_byte[2].byte_value[3]$_DFF_P_/SE`, an untouched net,
  was not found; the full route avoids it and takes about 50 minutes on 7 threads.
- The top's own cells (14,192 final) lie above the specification's estimate of about
  12,000, most of them hold buffers on partition inputs (2,377 put in at the tree).
- The TAP is placed near the middle of the south strip, not at its west end as the
  plan places it. No change for it is in the repository.
- The global router laid the trunk's root net partly on M4 in an earlier build
  (runs/top_trunk_route.rst). Builds E, I and K have it on M5 and M6 but for its pin
  access; the cause of the detour is not found.
- Two partition mutants survive for stated reasons (runs/mutants.rst), and the coverage
  exclusions for the accumulate loop hold only at LANES = 4.
- The comment above the MBIST start request in `rtl/pim_mbist.sv` says that a request
  raised before `rst_n` is released never starts a run; the Nilgiri-PIM Interface,
  section 6, gives the last-cycle window in which one can. The comment is left for the
  next RTL change, since changing the file would rebuild the release.
- Paths and power through the register file rest on its typical-only view and the
  specification's 1.2 mW per macro, so those figures are estimates.
- The bench now requires `tdo` at 0 as `trst_n` rises (runs/seeded_faults.rst). The
  release was signed off with the bench before this check. Build N
  (runs/rebuild_4030dd1.rst) ran signoff's gate-level runs with it on the partition's
  synthesized and final netlists (SIGNOFF PASS pim_partition, 28 checks) and on the
  top's synthesized netlist, and all passed. Build N was stopped during the top's ECO,
  so the top's final netlist has not been simulated with the check.
- `tdo` held at 1 outside Shift-IR and Shift-DR (`rtl/pim_tap.sv`, line 193) passes all
  twelve bench runs, because the bench reads `tdo` only while it shifts. The
  Nilgiri-PIM Interface, section 6, sets TDO to 0 there; no test for it is in the bench.

## Building and testing

The test command is `make test`: the model check, the lane unit bench, `signoff run
--only lock,design,bench` at both levels, coverage at both levels, the four-state Icarus
run, the mutation check at both levels, the bench at the other lane count and the
seeded RTL faults that the bench must catch (`make faults`).
`make ci-flow` synthesizes, places and stitches the partition, places the top on the
placed partition's views, runs the floorplan checks and `signoff run --early` at both
levels, and synthesizes the partition at the other lane count. `.ci/run` runs both.

`make signoff` rebuilds both levels to GDS and runs every check: the partition's flow,
views, scan shift simulation and full sign-off, then the top's flow, scan shift
simulation, flat timing, clock skew, layout targets, four-state run, coverage and full
sign-off, MBIST from the TAP on the final netlists, and last the stacked IR drop at 1.25
times peak power. The partition's checks run beside the top's flow. It runs each step
even after a failure and fails at the end if one failed. From an empty build folder on 8
threads it ran 3 h 45 min at release 1.0 (runs/rebuild_ac9b31e.rst); at release 1.0.1,
on 7 threads beside a second build, it ran 3 h 21 min from the partition's ECO on, and
the stages before took 56 min (runs/rebuild_nomirror.rst). At release 1.0.2 build M
ran from an empty folder on 7 threads in 5 h 18 min, the partition's flow 79 min
and the top's 2 h 14 min of it (runs/rebuild_0d749a2.rst).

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
| `make faults` | each seeded one-line RTL fault, in a copy of the project, must fail every bench run with its listed error |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC and scan chain descriptions of both levels in `build/handoff/`, with a manifest; fails on a missing or empty view |
| `make images` | the placement pictures and the routed pictures (cells, partitions with their register files, top supply straps, pins) in `runs/` |

Required tools: `signoff` (the project's sign-off command; only SIGNOFF PASS signs off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 12 or later, KLayout with its
Python module, Python 3.11, GNU make and ImageMagick's `convert`.
