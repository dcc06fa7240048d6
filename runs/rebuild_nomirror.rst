=================================================
Two rebuilds without ``optimize_mirroring``
=================================================

``mirroring_determinism.rst`` found that ``optimize_mirroring`` gives
different results on the same input. 080dcd7 takes it out of its five calls
(the partition's placement, scan stitching and clock tree; the top's
placement and clock tree). This record gives two builds of that flow, E and
F, made side by side, each on 7 threads, each with::

    make signoff NUM_CORES=7 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record
    make handoff NUM_CORES=4

in a clone of its own beside the locked limits, so that every sign-off run
compared them (``lock``).

1 How the builds ran
====================

Both build folders were empty when the builds began at 21:32 UTC at
080dcd7. Each build was stopped and started again twice, at the commits
below, in the same folder, since the partition's ECO stopped on DRT-1231 at
080dcd7 and ended with a short in the router's report at 5ac2f7b. make redoes a
stage when the content of its inputs changes, so each restart kept the
stages before the partition's ECO, whose inputs are the same at all three
commits (the three differ only in ``flow/pim_partition/eco.tcl``), and
built everything from the partition's ECO on again.

===========  ===============================================================
Commit       Partition ECO
===========  ===============================================================
080dcd7      detailed route stopped in its second pass on DRT-1231, in both
             builds, at the same pin
5ac2f7b      the route started again in the same session after DRT-1231
             (the top's ECO does so). Its later passes took no time and it
             ended at 495 router markers, one of them a short on M5. The
             builds were stopped before the top's route.
fe5dd35      as the top's ECO: unchanged cells locked in detailed placement,
             registers beside a changed cell freed, and the same-session
             route after DRT-1231. Both builds ran to the end.
===========  ===============================================================

The pin was the scan input of an operand register of slice 3
(``u_slice3/gen_operand[2].operand_a_part_q[8]``, SI), an untouched net. It
stopped the route at all three commits, also when only 27 cells changed.
Why the router finds no access point on it in the ECO, when the route stage
connected it, has not been found.

A single command from an empty folder at the commit that the README names
was therefore not run. What stands in for it: both builds began empty, every
stage before the partition's ECO came out byte for byte the same in both
(and, up to global routing, as in the stopped 8-thread run of 080dcd7 of the
previous record), and every later stage was built at fe5dd35 in both.

2 Partition
===========

In both builds the partition's ECO inserted 27 hold buffers, placed 27
cells, rerouted 53 nets and the 7 signal nets of 2 registers beside them,
stopped once on DRT-1231 and ended at 493 markers in the router's report.
Its database, netlist and sign-off figures were the same in both builds.

486 markers are spacing on M1 and M2 between a clock net and a rail or a
neighbour, of the kind ``eco_router_markers.rst`` explains (the clock tree's
double-spacing rule). Seven stand on signal nets: one short on M2
(``u_slice0/gen_lane[0].u_lane/u_align_add/_0766_`` and ``net4286``), a
spacing, an end of line and three rechecks on ``net2324`` (M2 and M3), and a
cut spacing on ``net4282`` (V5). The sign-off's ``drc`` (the kit's deck on
the merged GDS), ``lvs`` (the GDS's metal and vias traced to the cells'
pins) and ``routing`` checks passed. Whether the seven stand in the layout
was not checked beyond those three checks.

    SIGNOFF PASS pim_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +22.6 ps, hold +10.0 ps, power 16.42 mW, cell area 3,038.0 um2, 23,960
standard cells, utilization 54.1%, wire length 133,901 um. With
``optimize_mirroring`` (release 1.0's rebuild) the same figures were
+26.1 ps, +7.6 ps, 16.39 mW, 3,033.9 um2, 23,912 cells and 133,620 um.

``signoff run --release`` on build E's databases, with build E's record::

    SIGNOFF PASS pim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Top
=====

The top was built on the partition's views of fe5dd35 from synthesis on, in
both builds. Its clock tree stage inserted 2,303 hold buffers (3,227 in the
rebuild of release 1.0) and global routing's repair 219 (347). The detailed
route ended at 0 markers. The ECO added 1,785 buffers (3,107), 130 of them
for slew, with no figure worse than before it; its detailed route did not
stop on DRT-1231 and ended at 0 markers in the router's report (717 in the
rebuild of release 1.0). It took 43 min. The routed database, the ECO's
database, the final database and the netlist were the same byte for byte in
both builds. The global route's database differed by 16 bytes between them,
with the same report and the same routed database after it; the difference
was not traced.

    SIGNOFF PASS nilgiri_pim: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +30.3 ps (capture at SS), hold +9.7 ps (capture at FF), power
134.46 mW, IR drop 0.629% on VDD and 0.612% on VSS, cell area 1,804.2 um2
(1,977.3 in the rebuild of release 1.0 and 1,852.0 in release 1.0's record),
15,818 own cells (18,190), utilization 72.38%, wire length 131,374 um. Port
skew at most 22.7 ps (``tck``), 9.7 ps on ``clk``, 8.2 ps on ``axi_clk``.

The own steps of ``make signoff`` gave the same figures in both builds:

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
scan shift, partition                  9 chains, 2,145 flip-flops, 0 mismatches;
                                       swapped description and moved SI fail
scan shift, top                        76 chains, 18,485 flip-flops, 830 lockup
                                       latches, 0 mismatches; swapped
                                       description fails with 404 mismatches
MBIST from the TAP, final netlists     all 32 macros pass in 689 cycles; faults
                                       named in macro 22 (partition 5) and
                                       macro 4 (partition 1)
flat timing                            setup +26.3 ps (SS), hold +5.8 ps (FF)
clock skew                             59.6 ps at SS; 39.7 ps at FF on ``clk``,
                                       45.9 ps with ``axi_clk``
targets                                partition utilization 54.10%, channels
                                       10.37 um, SLVT 24.05% and 6.71%, port
                                       register insertion +16.3 ps (SS) and
                                       -17.2 ps (FF) on ``clk``
four-state run, coverage               pass at both levels
stacked IR at 1.25 times peak power    VDD 1.048%, VSS 1.054% (limit 3%)
=====================================  ==========================================

``make signoff`` ended with status 0 in both builds at 02:31 (E) and 02:32
(F), and ``make handoff`` with status 0 a minute later. The runs/signoff.csv
that each build's ``--record`` wrote are equal line for line. The hand-off
views are equal byte for byte except the GDS files, whose differences lie
only in the date fields of the library and structure headers (read record by
record), and the SPEF files, which differ only in their ``*DATE`` line.

``signoff run --release`` on build E's databases, with build E's record::

    SIGNOFF PASS nilgiri_pim: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From the partition's ECO to the end of ``make signoff`` each build took
3 h 21 min on 7 threads, side by side; the stages before it had taken
56 min at 080dcd7.

4 Not run or open
=================

* One ``make signoff`` from an empty folder at the release commit was not
  run (section 1).
* The partition's ECO stops once on DRT-1231 and routes again in the same
  session; the router's report then holds 493 markers, seven of them on
  signal nets (section 2). The cause of the missing access point is not found.
* The top's own cells (15,818) lie above the specification's estimate of
  about 12,000.
