=======================================
Single-command rebuild of release 1.0
=======================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` was started
at 16:23 UTC on a fresh clone of commit ac9b31e (release 1.0) with an empty
build folder, followed by ``make handoff NUM_CORES=4``, as one shell
command. The clone stood beside the locked limits, so both sign-off runs
compared them (``lock``). Nothing was reused from an earlier build.

``make signoff`` ended at 20:09 with status 0 after 3 h 45 min, and
``make handoff`` at 20:10 with status 0. The sign-off's verdict lines were::

    SIGNOFF PASS pim_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nilgiri_pim: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. This is the
first run in which one ``make signoff`` from a clean checkout signed off
both levels and every own step passed. The flow files of ac9b31e are those
of 68acbfe, so this run repeats the build of ``rebuild_d46e732.rst`` as
one command; how far its figures differ is given in section 4.

1 Partition
===========

The partition came out as in the rebuild of d46e732, figure for figure:
its ``runs/signoff.csv`` rows, its netlist and its three timing views and
LEF were byte for byte the same. Setup +26.1 ps, hold +7.6 ps, port skew
29.8 ps, die 7,636.7 um2, power 16.39 mW, 23,912 standard cells, 1,594 hold
buffers, utilization 54.05% (own check), SLVT share 24.11%. Synthesis to
GDS took 64 min.

2 Top
=====

Synthesis, scan insertion and placement gave the same databases as in the
rebuild of d46e732. The clock tree stage did not: its last
``optimize_mirroring`` mirrored 7,212 cells where the earlier run mirrored
7,211, from the same placement and the same wire length before it. Every
later stage differs from there on. The stage reports gave the following
figures (func, ``scan_en`` free), with those of the earlier rebuild in
brackets.

==========  ===============  ===============  ========  ===========  ================
Stage       SS setup (ps)    FF hold (ps)     Overflow  Router DRC   Own cells
==========  ===============  ===============  ========  ===========  ================
clock tree  +73.4 (+73.4)    +10.0 (+10.0)    --        --           14,735 (14,735)
global      +28.3 (+47.4)    +10.0 (+9.8)     0         --           15,083 (15,273)
detailed    +102.9 (+99.2)   -16.5 (-10.9)    --        0            15,083 (15,273)
final       +69.4 (+77.3)    +10.1 (+10.1)    --        717 (724)    18,190 (16,463)
==========  ===============  ===============  ========  ===========  ================

Global routing's repair inserted 347 hold buffers (537 before). After
detailed routing (1,799 s on 8 threads), the ECO read FF hold at -15.5 ps
in func with -2,800.9 ps TNS (-9.9 and -12.1 before), and repaired every
mode with 3,107 buffers (1,190 before), with no figure worse than before
the ECO. Its first detailed route stopped on DRT-1231 at one pin of an
untouched microcode register
(``u_ucode.g_word[0].g_byte[0].byte_value[1]``, SI); the ECO destroyed that
cell's nets' wires and routed again in the same session, and ended with
717 markers in the router's report. They are of the kind that
``eco_router_markers.rst`` explains: the clock tree's non-default spacing
on rerouted clock nets. The ECO took 59 min.

The top's sign-off read setup +46.5 ps (capture at SS, ``s_axi_awvalid``
to the AW clock gate's enable), hold +9.7 ps (shift at FF, ``cmd_data[11]``
to ``u_sequencer.command[11]``), power 134.92 mW, IR drop 0.794% on VDD and
0.614% on VSS, and port skew at most 22.6 ps (``tck``; 10.2 ps on ``clk``
in capture at SS). Its ``drc`` and ``routing`` checks passed, with
``routing:rules`` at 0 violations.

3 Own checks
============

Every own step of ``make signoff`` passed::

    scan_shift: 76 chains, 18485 flops, 830 lockup latches, 396 shift cycles at 10 ns, 10576436 checks
    SCAN SHIFT PASS
    swapped description: SCAN SHIFT FAIL: 404 mismatches, as it must
    bist: all macros pass in 689 cycles (limit 5000)
    bist_final: macro 22 u_partition5.u_slice2 FAIL  320 writes
    bist_final: macro  4 u_partition1.u_slice0 FAIL  320 writes
    flat capture slow setup WNS/TNS ps                       22.7 / 0.0               >= 0  PASS
    flat func fast hold WNS/TNS ps                            7.6 / 0.0               >= 0  PASS
    clk skew func slow ps                                          68.3             <= 100  PASS
    clk skew func fast ps                                          46.0             <= 100  PASS
    axi_clk with clk skew func fast ps                             52.2             <= 100  PASS
    partition utilization % (cells+taps+macros)                   54.05             52..56  PASS
    SLVT share top % (1062/18190)                                  5.84              <= 35  PASS
    port register insertion clk fast ps                           -22.4            <= 55.6  PASS
    port register insertion clk slow ps                           -27.6            <= 55.6  PASS
    rail   partition %   top %  partition 1.25x %  top 1.25x %  stacked %  limit %
    VDD          0.210   0.794              0.263        0.993      1.255     3.00  PASS
    VSS          0.231   0.614              0.289        0.768      1.057     3.00  PASS

The lines are quoted from the command's log. Flat timing's worst setup
(+22.7 ps, capture at SS) is ``scan_in[2]`` into a partition's scan input;
the sign-off of the top, which times the partition through its views,
reads +46.5 ps there. Flat timing's worst hold (+7.6 ps at FF) is the
partition's own worst path, which the partition's sign-off reads the same. The
four-state run and coverage passed at both levels. Top utilization is
72.58% and the block has 209,486 placed cells (8 x 23,912 + 18,190).

4 Against the rebuild of d46e732
================================

``runs/signoff.csv`` of this run differs from the one committed with
release 1.0 in the top's rows only:

=====================  =================  ==============  ========
Figure                 d46e732 / 68acbfe  ac9b31e         Change
=====================  =================  ==============  ========
cell area (um2)        1,851.95           1,977.28        +6.8%
hold slack (ns)        0.006625           0.009715        +3.1 ps
setup slack (ns)       0.045872           0.04645         +0.6 ps
power (mW)             134.392            134.919         +0.4%
wire length (um)       131,664            132,529         +0.7%
=====================  =================  ==============  ========

The sign-off's ``record`` check allows 2%, so the top's cell area is
outside what it accepts: release 1.0's top figures did not repeat within
the record tolerance. The cause is the clock tree stage's
``optimize_mirroring``, which gave a different result on the same input
(section 2); the partition's cts stage showed the same (7,212 mirrored
cells here, 7,213 before) without a change in its figures. The ECO's hold
repair then took more buffers, which is where the cell area went.

The README's figures are taken from this run, and ``runs/signoff.csv``
holds its record. A flow whose stages repeat exactly needs either a
deterministic mirroring step or none; that change, and a second rebuild to
show that the figures then repeat, are not made here.

5 Hand-off and pictures
=======================

``make handoff`` wrote every view from this build, its manifest check
passing. ``make images-final`` redrew ``partition_final.png`` and
``top_final.png`` from its final databases; the placement pictures are
unchanged, since placement is.

6 Release runs
==============

``signoff run --release`` ran on this build's databases from clones beside
the locked limits, with an empty pending list, 4 threads each:

* the partition, with the ``runs/signoff.csv`` of release 1.0, whose
  partition rows equal this run's: ``SIGNOFF PASS pim_partition: 29
  passed``, lock and record included;
* the top, with this run's ``runs/signoff.csv``: ``SIGNOFF PASS
  nilgiri_pim: 30 passed``, lock and record included;
* the top, with the ``runs/signoff.csv`` of release 1.0: ``SIGNOFF FAIL
  nilgiri_pim: 29 passed; failed: record``, on one item::

      fail cell_area_um2: 1977.3, recorded as 1852 (within 37)

The last run is the sign-off's own test of whether release 1.0's figures
repeat, and the top's do not (section 4).

