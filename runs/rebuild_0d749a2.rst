===========================================================
Build M: release 1.0.2 from an empty folder, as one command
===========================================================

Release 1.0.2 (``0d749a2``) was signed off on build K (``rebuild_103.rst``),
which had been stopped and started again at the top's ECO. Build L, one
command from an empty folder at ``fc495a5``, had not ended when that record
was written, and its folder did not outlast the machine it ran on. This
record gives build M: one command from an empty folder at ``0d749a2``, the
release commit itself, on a new machine of 15 cores.

1 Command
=========

A clone of ``0d749a2``, with ``build/`` a link to an empty folder, ran from
02:11 UTC::

    make signoff NUM_CORES=7 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record && make handoff NUM_CORES=4

the command of builds K and L, with the same thread counts, beside the
locked limits, so that every sign-off run compared them (``lock``). It ran
alone on the machine but for a CI run of ``20e4abb`` on 4 cores (02:26 to
02:58) and the two ``--release`` runs of section 4.

2 Partition
===========

The partition's flow ran from 02:11 to 03:30 (route 3,495 s, ECO 651 s),
its three timing views one corner a session (69 to 75 s each), and its
``make signoff`` step from 03:36 to 03:58::

    SIGNOFF PASS pim_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +22.8 ps (22.817), hold +10.0 ps (9.959), 16.418 mW, 3,038 um2
of cells, 22,069 cells at synthesis and a wire length of 1.3388e+05 um as recorded. Its rows of
runs/signoff.csv, written by ``--record``, equal the committed record (build
K's) line for line: ``git diff`` on the file is empty.

3 Top
=====

The top's flow ran from 03:34 to 05:48: placement 78 s, clock tree 596 s,
global route 142 s, detailed route 3,416 s to 0 markers, ECO 3,271 s,
final 66 s. The ECO's stage report (``5_3_eco.rpt``) is build K's figure
for figure: before repair setup +68.2 ps at SS and hold -7.4 ps
(``func``) and -16.1 ps (``shift``, ``capture``) at FF; 264 buffers (128
for hold); after the route setup +47.4 ps (``func``), +225.6 (``shift``),
+50.5 (``capture``) at SS and hold +6.5 ps in every mode at FF; 0 router
markers; least slew slack 49.0 ps against 320 ps.

The top's steps of ``make signoff`` read:

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
scan shift, top (05:48 to 05:52)       76 chains, 18,485 flip-flops, 830 lockup
                                       latches, 10,576,572 checks, 0 mismatches
MBIST from the TAP, final netlists     all 32 macros pass, 689 ``clk`` cycles
(05:52 to 05:58)                       from the update of START to an AXI read
                                       of BIST_BUSY at 0; faults named in
                                       ``u_partition5.u_slice2`` and
                                       ``u_partition1.u_slice0`` alone
flat timing (05:58 to 06:17)           pass: setup +7.0 ps (``capture``, SS;
                                       ``scan_in[1]`` into partition 7), +16.4
                                       ps (``func``, SS); hold +1.2 ps (FF,
                                       ``u_partition3`` ``bist_done`` to
                                       ``u_mbist.partition_done_q[3]``)
clock skew                             60.0 ps at SS; 39.6 ps at FF on ``clk``,
                                       39.5 ps with ``axi_clk``
targets, four-state run, coverage      pass
sign-off of the top (06:21 to 07:30)   SIGNOFF PASS, 29 checks
stacked IR at 1.25 times peak power    VDD 1.363%, VSS 1.052% against 3%;
                                       pass, and fails on its three bad inputs
=====================================  ==========================================

::

    SIGNOFF PASS nilgiri_pim: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

The top's sign-off read setup +38.4 ps (38.401), hold +6.4 ps (6.427),
133.92 mW, 1,687.5 um2 of own cells, 6,379 cells at synthesis and a wire
length of 1.304e+05 um, build K's figures. After both ``--record`` runs,
``git status`` in the clone showed no change: runs/signoff.csv came out
byte for byte as committed. ``make signoff`` ended at 07:30, 5 h 18 min
after its start.

``make handoff`` followed and ended at 07:35 with status 0: 26 views
checked, an empty view failing as it must, and a manifest that names commit
``0d749a2`` with no uncommitted change. The top's three timing models were
written in this build, one corner a session; their raised checks were not
compared with ``top_model.rst``, section 4.

4 Release runs
==============

``signoff run --release`` ran at each level on build M's databases, against
the committed record, each with an ``--out`` of its own: the partition's
from 04:01 to 04:27 on 3 jobs beside the top's flow, the top's from 05:49
to 07:00 on 4 jobs beside the top's steps of ``make signoff``::

    SIGNOFF PASS pim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nilgiri_pim: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5 What this shows, and what it does not
=======================================

One ``make signoff`` from an empty folder at the release commit passed
every step and wrote the committed record again unchanged, and the release
bars pass on its databases. The README's figures, which came from build K,
are therefore those of the release commit built from nothing.

Not done here: the databases of builds K and M were not compared file by
file, since build K's folder did not outlast its machine; the layout
pictures were not drawn again from build M. The thread counts were those
of build K (7 for the flows, 4 for sign-off); a build on other thread
counts was not run.
