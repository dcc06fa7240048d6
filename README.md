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

Release 1.0.1 is the commit titled "Release 1.0.1" (tag `v1.0.1`). Both levels are
**signed off** on the databases of build E below: `signoff run --release`, beside the
locked limits and with the recorded figures of runs/signoff.csv, read

    SIGNOFF PASS pim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nilgiri_pim: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0.1 changes the flow of release 1.0 (`ac9b31e`, tag `v1.0`) in two ways and
changes no RTL, constraint or test:

- `optimize_mirroring` is no longer called (five calls). It gave different results on
  the same input (runs/mirroring_determinism.rst), so release 1.0's top figures did not
  repeat: a clean rebuild of `ac9b31e` gave a top cell area of 1,977.3 um2 against the
  recorded 1,852.0 um2, outside the sign-off's 2% record tolerance.
- The partition's ECO does what the top's ECO does: unchanged cells stay in place,
  registers beside a changed cell lose their signal wires, and the detailed route starts
  again in the same session after DRT-1231. Without these the partition's ECO stopped on
  DRT-1231 once `optimize_mirroring` was gone.

Two builds of that flow, E and F, ran side by side, each `make signoff NUM_CORES=7
SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record` and then `make handoff NUM_CORES=4` in a clone of
its own beside the locked limits (runs/rebuild_nomirror.rst). In both:

    SIGNOFF PASS pim_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nilgiri_pim: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

Their records (runs/signoff.csv) are equal line for line, and their final databases and
netlists at both levels are equal byte for byte; their GDS files differ only in the
date fields of the library and structure headers. **The figures below come from build
E**, and the layout pictures were drawn from it.

How far this shows that a clean `make signoff` of the release commit repeats: both build
folders were empty when the builds began at `080dcd7`. The partition's ECO stopped on
DRT-1231 there; at `5ac2f7b` it ended at 495 router markers, one of them a short, and
the builds were stopped. Each build was started again in its own folder at `fe5dd35`,
where make kept every stage before the partition's ECO (their inputs are the same at the
three commits, and they had come out byte for byte the same in both builds) and built
everything from the partition's ECO on. The release commit has the flow files of
`fe5dd35`. One `make signoff` from an empty folder at the release commit has not been
run.

### Since release 1.0.1

The commits after release 1.0.1 change no RTL, constraint or floorplan:

- The partition's ECO takes the clock tree's non-default rule off every routed net
  before its detailed route (runs/partition_eco_markers.rst).
- The macro model logs reads, and the bench counts a VRF read outside MBIST that does
  not fall at edge c-1 or c of a command as an error (runs/mutants.rst).
- The top's timing models raise their setup and hold checks by the derates, and their
  clock tree paths give the whole insertion delay (runs/top_model.rst).
- `scripts/net_layers.tcl` reads a net's routed length by layer (runs/top_trunk_route.rst).
- The partition trunk's nets get a spacing rule of their own before global routing.
  A trial from build I's clocked top routed at 0 markers, with the partitions' clock
  pins within 2.7 ps at FF, and its ECO needed 128 hold buffers, not 4,072; that ECO's
  route stopped once on DRT-1231 and had not ended when this was written
  (runs/rebuild_102.rst). No build from empty has run with the rule.

Two builds of `2222945`, I and J, each began `make signoff NUM_CORES=7 SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record` as one command from an empty build folder, side by side
(runs/rebuild_102.rst). J was stopped after the top's ECO, whose database was the same
in both; a command meant for J also stopped I's make in the top's GDS step, and I's
remaining top steps were run by separate make calls. In both the partition routed clean
and passed:

    SIGNOFF PASS pim_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and `signoff run --release` on build I read `SIGNOFF PASS pim_partition: 29 passed`.
The top did not: after detailed routing the partition trunk's east half carried up to
16.6 ps more clock delay at FF than at global routing, from coupling to signal wires
beside its unruled M6 wires, so the top's ECO put in 4,072 hold buffers, stopped twice
on DRT-1231 and ended at 2,601 router markers. **No release 1.0.2 was made**; release
1.0.1 above stays the signed-off state, and its figures below stand.

### RTL freeze

The RTL was frozen at commit `20285e4`. Two changes followed, each with a failing
check as its reason: the lane's accumulate-loop assertion waits for the first reset
(the top's gate simulation failed from random starts, commit `39f6384`), and the AXI
slave registers the read address before its decode (capture setup missed by 26.7 ps
at SS, commit `44c8615`).

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| `pim_partition` | 57.024 x 133.92 | 55.944 x 132.84, at (0.54, 0.54) | 54.10% routed (cells, taps and macros over the core) |
| `nilgiri_pim` | 537.408 x 163.95 | 536.328 x 162.81, at (0.54, 0.54) | 72.38% routed (partitions counted) |

### Figures against the specification

Each figure comes from build E of release 1.0.1 (runs/rebuild_nomirror.rst), built at
`fe5dd35`, whose flow files the release commit carries. Build F gave the same record.

| Target | Specification | Measured |
|---|---|---|
| SIGNOFF PASS, partition | every check | PASS, 28 checks in both builds; PASS, 29 checks with `--release` |
| SIGNOFF PASS, top | every check | PASS, 29 checks in both builds; PASS, 30 checks with `--release` |
| Partition setup / hold, all modes and corners | >= 0 | +22.6 ps (capture, SS) / +10.0 ps (capture, FF) |
| Top setup / hold, all modes and corners | >= 0 | +30.3 ps (capture, SS) / +9.7 ps (capture, FF) |
| Flat setup / hold across the hierarchy | >= 0 | +26.3 ps (SS) / +5.8 ps (FF) |
| Partition cells at synthesis | about 24,000 | 22,069 at LANES = 4 |
| Top own cells | about 12,000 | 6,379 at synthesis, 10,976 placed, 15,818 final (hold buffers on the partition inputs) |
| Block placed cells | about 204,000 | 207,498 final (8 x 23,960 + 15,818) |
| Partition utilization | 54% | 54.10% |
| Top channels | at most 12 um | 10.37 um |
| SLVT share | at most 35% | 24.1% partition, 6.7% top |
| Clock skew across the hierarchy | 100 ps | 59.6 ps at SS; 39.7 ps at FF on `clk`, 45.9 ps with `axi_clk` |
| Port-register insertion | 55.6 ps | +16.3 ps at SS, -17.2 ps at FF (`clk`) |
| Port skew | 55.6 ps on `clk` (limit file) | partition 20.6 ps (`clk`; 33.5 ps in shift), top 9.7 ps (`clk`), 8.2 ps (`axi_clk`), 22.7 ps (`tck`) |
| Static IR, partition share | 0.4% | 0.210% VDD, 0.232% VSS at 16.42 mW (the workload's full-rate loop) |
| Static IR, top share | 2.0% | 0.629% VDD, 0.612% VSS at 134.46 mW (bumps as sources) |
| Static IR at 1.25 times peak power, stacked | 3% per rail | VDD 1.048%, VSS 1.054% (`make ir-peak`) |
| Scan shift on the final netlists | every chain | 76 of 76 chains, 0 mismatches |
| BIST from the TAP on the final netlists | 32 macros within 5,000 cycles | all pass in 689 cycles; injected faults named (macro 22 in partition 5, macro 4 in partition 1) |
| Column to VRF write | at most 9 cycles | 9 (asserted in every bench run) |
| Throughput | one column per 16/LANES cycles | 4.0 cycles at 4 lanes |
| Scan chains | at most 400, within 5% | partition 9 of 238 to 239, top 4 of 329 to 332 |
| Coverage, lines and branches | 90% | 100% at both levels (4 stated exclusions) |
| Mutants caught | 85% and 70% | partition 93.3% and 95.0%, top 100% and 100% |

## Open

- **The top at `2222945` is not signed off.** Its partition trunk carries no
  non-default rule, signal wires run beside it on M6, and after detailed routing the
  clock reaches partitions 4 to 7 9.0 to 16.6 ps later at FF than at global routing.
  The ECO's 4,072 hold buffers crowd the south strip, where 1,191 of the markers of a
  trial ECO lay, and its route ends at 2,601 markers (runs/rebuild_102.rst). The trunk
  now gets a spacing rule; a trial route with it brought the pins within 2.7 ps and left
  nine hold misses at FF, but no build of the whole flow has run with it.
- One `make signoff` from an empty build folder at release 1.0.1's commit has not been
  run. The two builds that stand in for it began empty at `080dcd7` and were continued
  at `fe5dd35` from the partition's ECO on (Status above). At `2222945` such a build ran
  as one command, and its top failed as above.
- In release 1.0.1 the partition's ECO stops once on DRT-1231, at the scan input of an
  untouched register of slice 3 (`u_slice3/gen_operand[2].operand_a_part_q[8]`), routes
  again in the same session and ends at 493 markers in the router's own report: 486 are
  spacing between clock nets and the rails or neighbours (runs/eco_router_markers.rst),
  and 7 stand on signal nets, one of them a short on M2. The sign-off's `drc`, `lvs` and
  `routing` checks pass; the seven were not examined further. From `de9f0ef` on, the
  partition's ECO takes the clock rule off first, and in builds I and J it routed with
  no DRT-1231 and 0 markers. The top's ECO stops on DRT-1231 on `u_ucode` register pins
  at `2222945`, with the clock rule on or off and with the trunk rule; the cause is not
  found.
- The top's own cells (15,818 in release 1.0.1) lie well above the specification's
  estimate of about 12,000, most of them hold buffers on partition inputs.
- The global router laid the trunk's root net partly on M4 in an earlier build
  (runs/top_trunk_route.rst). Builds E and I have it on M5 and M6; the cause of the
  detour is not found.
- The TAP is placed near the middle of the south strip, not at its west end as the
  plan places it. No change for it is in the repository.
- Release 1.0.1's hand-off top timing models carry no OCV in their checks, and their
  clock-tree values hold only the top's part of the delay to a partition's clock pin.
  The model script of `d42f6d7` corrects both (runs/top_model.rst), but no build has run
  it on final databases to its end.
- Two partition mutants survive at `2222945` for stated reasons, three in release 1.0.1
  (runs/mutants.rst), and the coverage exclusions for the accumulate loop hold only at
  LANES = 4.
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
threads it ran 3 h 45 min at release 1.0 (runs/rebuild_ac9b31e.rst); at release 1.0.1,
on 7 threads beside a second build, it ran 3 h 21 min from the partition's ECO on, and
the stages before took 56 min (runs/rebuild_nomirror.rst).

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
