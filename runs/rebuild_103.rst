==========================================================
The top's ECO routed afresh, and builds K and L of fc495a5
==========================================================

Builds I and J of 2222945 (``rebuild_102.rst``) signed off the partition
from an empty folder, but the top's ECO did not route clean. This record
gives two trials of the top's ECO on the trunk-rule trial's routed top, the
change that followed (``fc495a5``), and the builds of that commit.

1 ECO trials on the trunk-rule trial's routed top
=================================================

Both trials read the routed top of the trunk-rule trial of
``rebuild_102.rst`` (section 2.3: a clone of 2222945 with the trunk rule,
from build I's clocked top), outside make, on 8 threads. The repair was
the same in both: 128 hold buffers (11, 14 and 103 in three rounds), 278
cells changed, 454 nets changed. Before repair, hold at FF read -7.4 ps in
``func`` and -16.1 ps in ``shift`` and ``capture``; after repair, with the
changed nets estimated, +10.0 ps or more everywhere.

=============================  ============================  ============================
Figure                         A: a57249e                    B: c9d0554
=============================  ============================  ============================
clock rules before the route   kept                          taken off 291 nets
attempt 1, passes 0 and 1      2,875 and 758 violations      1,928 and 54 violations
attempt 1, pass 2              stop on DRT-1231 (below)      stop on DRT-1231 (below)
after the stop                 248 nets lose their wires     248 nets lose their wires
attempt 2, passes              4,039, 1,467, 1,438, 746,     2,416, 101, 60, 30, 30, 27,
                               then 731 to the end           then 27 to the end
markers at the end             731: 708 metal spacing on     27: 9 shorts on M2 and M4,
                               clock nets, 12 cut spacing,   18 cut spacing on V3 and V5
                               9 shorts, 2 metal spacing
after the ECO, setup SS        not read                      +57.0 ps (``func``)
after the ECO, hold FF         not read                      -3.1 ps (``capture``, TNS
                                                             -46.2 ps), +4.5 ps (``func``)
ECO time                       not read                      1,570 s
=============================  ============================  ============================

Both stops named ``u_ucode.g_word[30].g_byte[2].byte_value[3]$_DFF_P_/SE``;
the 248 nets are those of the 158 cells within 3 um of that cell. The 9
shorts lay at the same places in both trials, between new nets of
the ECO and old nets (for example ``net7611`` and ``net8432`` on M2 at
(297.03, 3.73) um, ``partition_fail[21]`` and ``net8342`` on M2 at
(303.51, 22.72) um). The DRT-1231 came in the third pass both times, on an
untouched net, at the same pin as in the trunk-rule trial's own ECO; it did
not recur once the nets around that cell had lost their wires. The 708
clock-net markers of A are the places where the first route left a ruled
clock net short of its rule's spacing at pin access, which a later route
counts (``partition_eco_markers.rst``).

An incremental route of the top's ECO therefore failed three ways: a stop
on DRT-1231, the clock rules' uncounted shortfalls, and shorts between new
and old nets that 40 further passes did not remove. ``fc495a5`` replaces
it: after the repair and the incremental global route, the ECO destroys the
wires of every signal and clock net and routes them all from their guides,
with the clock rules in force, as the first detailed route did. The guides
of untouched nets are those of the first global route, whose detailed
route ended at 0 markers.

2 Builds K and L
================

Both builds ran ``make signoff NUM_CORES=7 SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record && make handoff NUM_CORES=4`` in a clone of their
own beside the locked limits, so that every sign-off run compared them
(``lock``), on a machine of 15 cores.

* Build K began at 12:57 UTC in an empty folder, at ``a57249e``. At 14:42,
  before the top's ECO began, its clone was moved to ``c9d0554``; at 15:20,
  with the top's ECO under way, its make was stopped, the clone moved to
  ``fc495a5``, and the same command started again in the same folder. The
  three commits differ only in ``flow/nilgiri_pim/eco.tcl``, which only the
  top's ECO reads, and make redoes a stage when its inputs' content changes,
  so the second start kept every stage before the top's ECO and built the
  top's ECO and everything after it at ``fc495a5``. Build K is therefore
  not one command from an empty folder.
* Build L began at 15:20 UTC in an empty folder, at ``fc495a5``, as one
  command, at a lower priority (``nice 10``) beside build K.

2.1 Partition (build K)
-----------------------

The partition's stages gave the same figures as builds I and J of
``rebuild_102.rst``: setup +22.8 ps, hold +10.0 ps (9.959), 16.418 mW,
3,038 um2 of cells, 22,069 cells at synthesis, wire length 133,879 um. Its
``make signoff`` step read::

    SIGNOFF PASS pim_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run --release`` (2 jobs, beside the top's flow) with that
record::

    SIGNOFF PASS pim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2.2 Top's stages (build K)
--------------------------

The top's stages up to the detailed route gave the figures of the
trunk-rule trial (``rebuild_102.rst``, section 2.3) on 7 threads: the route
took 3,314 s and ended at 0 markers, with setup +65.3 ps at SS and hold
-7.0 ps at FF (``func``, ``scan_en`` free). The ECO at ``fc495a5`` read
(stage report ``5_3_eco.rpt``; setup at SS, hold at FF):

================================  =========  =========  =========  =========
Mode                              Setup      Hold       Setup      Hold
                                  before     before     after      after
================================  =========  =========  =========  =========
``func``, ``mbist``               +68.2 ps   -7.4 ps    +47.4 ps   +6.5 ps
``shift``                         +210.3     -16.1      +225.6     +6.5
``capture``                       +57.9      -16.1      +50.5      +6.5
================================  =========  =========  =========  =========

It inserted 136 buffers for slew and 128 hold buffers (264 in all), changed
454 nets, destroyed the wires of all 18,041 routed nets, and routed them in
49 min 44 s with 3,559, 401, 172, 10 and 0 violations: 0 markers. The whole
step took 3,435 s. The least slew slack was 49.0 ps against 320 ps. Hold
after the ECO is 3.5 ps under the repair's 10 ps target, where the trial B
route of section 1, which kept the old wires, ended at -3.1 ps.

2.3 Top's sign-off and own steps (build K)
------------------------------------------

The steps of ``make signoff`` after the top's flow read:

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
scan shift, top                        76 chains, 18,485 flip-flops, 830 lockup
                                       latches, 0 mismatches; the swapped
                                       description fails with 404 mismatches
MBIST from the TAP, final netlists     all 32 macros pass in 689 cycles; faults
                                       named in ``u_partition5.u_slice2`` and
                                       ``u_partition1.u_slice0`` alone
flat timing                            pass: setup +7.0 ps (``capture``, SS;
                                       ``scan_in[1]`` into partition 7), +16.4
                                       ps (``func``, SS); hold +1.2 ps (FF,
                                       ``u_partition3`` ``bist_done`` to
                                       ``u_mbist.partition_done_q[3]``)
clock skew                             60.0 ps at SS; 39.6 ps at FF on ``clk``,
                                       39.5 ps with ``axi_clk``
targets                                pass: partition utilization 54.10%,
                                       channels 10.37 um, SLVT 24.05% and 7.48%
                                       (1,061 of 14,192 top cells), port
                                       register insertion +15.9 ps (SS) and
                                       -9.1 ps (FF) on ``clk``
four-state run, coverage               pass at both levels
sign-off of the top                    SIGNOFF PASS, 29 checks (drc took
                                       3,578 s of the run's 60 min)
stacked IR at 1.25 times peak power    VDD 1.363%, VSS 1.052% against 3%;
                                       pass, and fails on its three bad inputs
=====================================  ==========================================

::

    SIGNOFF PASS nilgiri_pim: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

The top's sign-off read setup +38.4 ps (``capture``, SS; ``scan_in[1]`` to
``u_partition7/scan_in[1]``), hold +6.4 ps (FF, ``u_partition3/bist_done``
to ``u_mbist.partition_done_q[3]``), 133.92 mW, 1,687.5 um2 of own cells,
14,192 placed cells, utilization 72.24%, wire length 130,401 um, IR drop
0.881% on VDD and 0.610% on VSS, router and DRC violations 0, mutants 30
of 30 and 20 of 20. The second start of ``make signoff`` ran from 15:20 to
17:47; ``make handoff`` followed and ended with status 0, 26 views checked.
Its manifest names ``fc495a5 with uncommitted changes``: the build's own
record in runs/signoff.csv and the layout pictures, which ``make images``
wrote in the clone before the hand-off.

``scripts/net_layers.tcl`` on build K's final top (outside make) gave the
trunk's root net ``clknet_trunk_0`` 268.51 um on M6, 2.73 on M5, 1.19 on
M4, 0.64 on M3, 0.07 on M2 and 0.19 on M7, and the 14 other trunk nets
under 4 um below M6; the M4 detour of ``top_trunk_route.rst`` did not recur.

The top's three timing models had been made in build K's folder on 2
threads before ``make handoff`` reached them (``top_model.rst``, section 4);
``make handoff`` found them up to date.

2.4 Release runs (build K)
--------------------------

``signoff run --release`` ran at each level on build K's databases, with
build K's record in runs/signoff.csv, each with an ``--out`` of its own::

    SIGNOFF PASS pim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nilgiri_pim: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's ran from 14:25 on 2 jobs beside the top's flow, the top's
from 17:49 to 18:53 on 4 jobs beside build L.

3 Build L
=========

Build L ran from 15:20 as one command in an empty folder at ``fc495a5``,
at ``nice 10`` beside build K. Its partition's make signoff step read::

    SIGNOFF PASS pim_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its partition rows of runs/signoff.csv equalled build K's line for line.
At 18:37 these files of build L were compared with build K's:

====================================================  ==============================
Files                                                 Against build K
====================================================  ==============================
partition ``final.odb``, ``final.v``, ``final.def``   equal byte for byte
partition LEF and SS, TT and FF Liberty               equal byte for byte
top ``1_synth.v``, ``3_place.odb``, ``4_1_cts.odb``,  equal byte for byte
``5_1_grt.odb``, ``5_2_route.odb``
top ``5_3_eco.odb`` and the ECO's stage report        equal byte for byte
top ``final.odb``, ``final.v``, ``final.def``         equal byte for byte
top ``final.spef``                                    equal but for its ``*DATE`` line
top ``final.gds``                                     978 bytes differ; equal in
                                                      KLayout's ``LayoutDiff``
====================================================  ==============================

Build L's top scan shift step had begun, and its remaining steps of ``make
signoff`` (MBIST, flat timing, skew, targets, four-state run, coverage, the
top's sign-off, stacked IR) and ``make handoff`` had not ended when the
release commit was made. The GDS bytes that differ were not read one by
one; the earlier builds' GDS files differed in the date fields of their
library and structure headers (``rebuild_nomirror.rst``).

Build L's folder did not outlast the machine it ran on, and the end of its
``make signoff`` was not read. Build M, one command from an empty folder at
the release commit, took its place (``rebuild_0d749a2.rst``).

4 Not run or open
=================

* Build K was started again at the top's ECO (section 2), and build L's
  end was not read (section 3). ``rebuild_0d749a2.rst`` gives one ``make
  signoff`` from an empty folder at the release commit.
* The cause of the incremental route's DRT-1231 on an untouched ``u_ucode``
  scan enable was not found. The full route after the ECO avoids it.
* Flat hold is +1.2 ps at FF on one path from a partition's ``bist_done``
  into the top (section 2.3); the top's own sign-off reads +6.4 ps there.
* Trial A's timing after its ECO was not read (its figures were not kept).
