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

Release 1.0 is commit `ac9b31e` (tag `v1.0`). Its README gave both levels as signed
off, from the rebuild of `d46e732` (runs/rebuild_d46e732.rst).

One `make signoff` from a clean checkout of `ac9b31e` with an empty build folder has
since signed off both levels as a single command (runs/rebuild_ac9b31e.rst), beside the
locked limits, in 3 h 45 min on 8 threads:

    SIGNOFF PASS pim_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nilgiri_pim: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed in that run (flat timing, clock skew across the hierarchy, layout
targets, scan shift, MBIST on the final netlists, four-state run, coverage, stacked IR
drop), and `make handoff` wrote every view. **The figures below come from that run**;
runs/signoff.csv holds its record, and the layout pictures were drawn from it.

`signoff run --release` then ran on that run's databases, beside the locked limits, so
both levels are **signed off** on them:

    partition, either record (its rows are equal):  SIGNOFF PASS pim_partition: 29 passed
    top, with this README's runs/signoff.csv:       SIGNOFF PASS nilgiri_pim: 30 passed
    top, with release 1.0's runs/signoff.csv:       SIGNOFF FAIL nilgiri_pim: 29 passed; failed: record
                                                    (cell_area_um2: 1977.3, recorded as 1852, within 37)

- The partition's figures equal those of release 1.0's README, and its netlist and
  timing views came out byte for byte the same.
- The top's did not repeat. Its clock tree stage calls `optimize_mirroring`, which gives
  different results on the same input (runs/mirroring_determinism.rst), and every later
  stage follows. The ECO then needed 3,107 buffers against 1,190, and the top's cell area
  is 1,977.3 um2 against release 1.0's 1,852.0 um2 (+6.8%), outside the sign-off's 2%
  record tolerance. Release 1.0's top figures are therefore not reproduced within that
  tolerance, and a further rebuild may give other top figures than those below.
- Commits after `ac9b31e` change only the README, runs/ (records, runs/signoff.csv and
  the layout pictures) and no flow, RTL, constraint or test file.

### RTL freeze

The RTL was frozen at commit `20285e4`. Two changes followed, each with a failing
check as its reason: the lane's accumulate-loop assertion waits for the first reset
(the top's gate simulation failed from random starts, commit `39f6384`), and the AXI
slave registers the read address before its decode (capture setup missed by 26.7 ps
at SS, commit `44c8615`).

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| `pim_partition` | 57.024 x 133.92 | 55.944 x 132.84, at (0.54, 0.54) | 54.05% routed (cells, taps and macros over the core) |
| `nilgiri_pim` | 537.408 x 163.95 | 536.328 x 162.81, at (0.54, 0.54) | 72.58% routed (partitions counted) |

### Figures against the specification

Each figure comes from the single-command rebuild of `ac9b31e` (runs/rebuild_ac9b31e.rst)
unless the row says otherwise.

| Target | Specification | Measured |
|---|---|---|
| SIGNOFF PASS, partition | every check | PASS, 28 checks; PASS, 29 checks with `--release` |
| SIGNOFF PASS, top | every check | PASS, 29 checks; PASS, 30 checks with `--release` against this record (FAIL on `record` against release 1.0's) |
| Partition setup / hold, all modes and corners | >= 0 | +26.1 ps / +7.6 ps |
| Top setup / hold, all modes and corners | >= 0 | +46.5 ps (capture, SS) / +9.7 ps (shift, FF) |
| Flat setup / hold across the hierarchy | >= 0 | +22.7 ps (capture, SS) / +7.6 ps (FF) |
| Partition cells at synthesis | about 24,000 | 22,069 at LANES = 4 |
| Top own cells | about 12,000 | 6,379 at synthesis, 10,977 placed, 18,190 final (hold buffers on the partition inputs) |
| Block placed cells | about 204,000 | 209,486 final (8 x 23,912 + 18,190) |
| Partition utilization | 54% | 54.05% |
| Top channels | at most 12 um | 10.37 um |
| SLVT share | at most 35% | 24.1% partition, 5.8% top |
| Clock skew across the hierarchy | 100 ps | 68.3 ps at SS; 46.0 ps at FF on `clk`, 52.2 ps with `axi_clk` |
| Port-register insertion | 55.6 ps | -27.6 ps at SS, -22.4 ps at FF (`clk`) |
| Port skew | 55.6 ps on `clk` (limit file) | partition 26.3 ps (`clk`; 29.8 ps in shift), top 10.2 ps (`clk`), 9.0 ps (`axi_clk`), 22.6 ps (`tck`) |
| Static IR, partition share | 0.4% | 0.210% VDD at 16.39 mW (the workload's full-rate loop) |
| Static IR, top share | 2.0% | 0.794% VDD at 134.92 mW (bumps as sources) |
| Static IR at 1.25 times peak power, stacked | 3% per rail | VDD 1.255%, VSS 1.057% (`make ir-peak`) |
| Scan shift on the final netlists | every chain | 76 of 76 chains, 0 mismatches |
| BIST from the TAP on the final netlists | 32 macros within 5,000 cycles | all pass in 689 cycles; injected faults named (macro 22 in partition 5, macro 4 in partition 1) |
| Column to VRF write | at most 9 cycles | 9 (asserted in every bench run) |
| Throughput | one column per 16/LANES cycles | 4.0 cycles at 4 lanes |
| Scan chains | at most 400, within 5% | partition 9 of 238 to 239, top 4 of 329 to 332 |
| Coverage, lines and branches | 90% | 100% at both levels (4 stated exclusions) |
| Mutants caught | 85% and 70% | partition 93.3% and 95.0%, top 100% and 100% |

## Open

- The top's figures do not repeat from one rebuild to the next: `optimize_mirroring`
  gives different results on the same input (runs/mirroring_determinism.rst). Without
  it, the top's clock tree stage wrote the same database twice. The step is still in the
  flow (five calls); taking it out changes both levels and needs a new rebuild and a
  second one to show that the figures repeat.
- The top's ECO leaves markers in the router's own report (717 in this run, 724 in the
  rebuild of `d46e732`). Every one is a shortfall of the clock tree's double-spacing
  rule on clock nets that the ECO's router rerouted: with the rule taken off, the router
  reads 0 violations on the same wires in both builds (runs/eco_router_markers.rst). The
  sign-off's DRC and routing checks pass. The ECO still lets the router reroute clock
  nets.
- The top's own cells (18,190) lie well above the specification's estimate of about
  12,000, most of them hold buffers on partition inputs.
- The global router lays the trunk's root net partly on M4, outside the clock layers
  (runs/top_trunk_route.rst). The cause is not found; skew passes with it.
- The TAP is placed near the middle of the south strip, not at its west end as the
  plan places it. A placement change exists but is not in this build.
- The top's own timing model carries no OCV in its checks (doc/integration.rst).
- Three partition mutants survive for stated reasons (runs/mutants.rst), and the
  coverage exclusions for the accumulate loop hold only at LANES = 4.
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
sign-off, MBIST from the TAP on the final netlists, and last the stacked IR drop at 1.25
times peak power. The partition's checks run beside the top's flow. It runs each step
even after a failure and fails at the end if one failed. From an empty build folder on 8
threads it ran 3 h 45 min (runs/rebuild_ac9b31e.rst).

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
