===============================
Top routed with the clock trunk
===============================

The top was built from synthesis to GDS on the routed partition's views
with the clock trunk and the all-mode ECO of ``runs/top_clock_eco.rst`` and
the registered AXI read address. The stages ran through make with the
partition's views and GDS held as they were (``make -o`` on each), 3 threads
to global route, 5 for detailed routing and 7 for the ECO and the final
stage. Each stage's reports were read before the next was used. The
sign-off command then ran its slack, clocks and electrical groups on the
final database, and the flat sessions of ``scripts/checks.mk`` ran on the
final netlists and parasitics.

1 Stages
========

The figures of each stage are given in the following table (func mode
with ``scan_en`` free, parasitics estimated until detailed routing, from
the stage reports).

==========  =================  =====  ===========  ========  =====  ==========
Stage       SS setup WNS (ps)  TNS    FF hold      Overflow  DRC    Own cells
==========  =================  =====  ===========  ========  =====  ==========
placement   +192.3 (ideal)     0      --           --        --     10,963
clock tree  +78.4              0      +9.7         --        --     12,651
global      +67.5              0      +10.0        0         --     12,704
detailed    +122.4             0      -5.6         --        0      12,704
ECO         +47.8              0      +9.0         --        0      13,673
final       +48.4              0      +7.8         --        0      13,673
==========  =================  =====  ===========  ========  =====  ==========

The clock tree stage built its lines as follows and inserted 1,161 hold
buffers. Global routing inserted 52 more, resized 25 cells for slew and
left no overflow. Detailed routing took 2,764 s on 5 threads and ended
with no violation::

    cts: clk_delay line of 13 stages (1 BUFx12f), errors +3.8 -2.8 ps, from -276.8 -172.8 ps
    cts: axi_delay line of 7 stages (3 BUFx12f), errors -5.5 -9.2 +8.7 -0.6 ps, from -141.9 -92.6 -127.7 -84.0 ps
    [INFO RSZ-0032] Inserted 1161 hold buffers.
    Total          3760777        229609            6.11%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

The one-corner sessions of ``corner_report.tcl`` gave the figures below at
global route and after the ECO (setup at SS, hold at FF; ``mbist`` read as
``func`` in every row).

==================  =================  =================  =================
Mode                Global route (ps)  Before ECO (ps)    After ECO (ps)
==================  =================  =================  =================
func setup SS       +69.8              +123.7             +46.0
capture setup SS    +70.6              +85.6              +50.8
shift setup SS      +207.4             +209.1             +207.6
func hold FF        +7.5               -6.1               +7.8
capture hold FF     -10.8              -12.4              +5.0
shift hold FF       -10.8              -12.4              +6.8
SS hold, all        +9.2               +3.7               +27.4
==================  =================  =================  =================

The "before ECO" column is the ECO's own figure on the routed parasitics.
Global routing repairs ``func`` alone, so capture and shift hold are left
to the ECO. The worst capture setup path is no longer on the AXI inputs.
At global route, capture at SS read +127.2 ps from ``s_axi_araddr[11]`` to
``u_axi.ar_word[9]``, against -94.6 ps to ``s_axi_rdata`` on the old RTL,
and the worst capture path ran from ``scan_in[1]`` into ``u_partition7``.

2 Clock trunk after global routing
==================================

2.1 Cause
---------

At the clock tree stage the partition clock pins lay within 0.5 ps
(226.0 to 226.5 ps at SS). After global routing they spread from 238.7
to 252.9 ps at SS and from 146.0 to 158.3 ps at FF. A session of its own
at SS put the western four partitions 14 ps after the eastern four, and
the whole step comes from the trunk's root net ``clknet_trunk_0``:
``clkbuf_trunk_1`` switches at 175.5 ps and ``clkbuf_trunk_8`` at
162.6 ps. The router laid the root net's western half
on M4 from x = 134 to 270 um and its eastern half partly on M4 and partly
on M6, although clock nets are held to M5 and M6 and every other trunk net
kept to them::

    GUIDE clknet_trunk_0 M4    134.52    19.38   269.61    19.95
    GUIDE clknet_trunk_0 M6    303.24    19.38   366.51    19.95

A global route alone on the clock tree database laid the net the same way,
so the incremental routes after repair do not cause it. The net is typed
CLOCK and has no register clock pin. The trunk line does not lie under the
M6 straps (17.1 to 17.8 and 22.5 to 22.8 um). A trial with each level of
the trunk on its own row, 0.81 um apart, still put the root net on M4. The
router's reason for leaving the clock layers on this one net was not found.

2.2 Result
----------

The run went on with this trunk, and no change was made to the scripts.
Extraction after detailed routing shrinks the step and turns it around:
the eastern partitions are later, and the one-corner sessions after the ECO
read the pins at 230.4 to 239.6 ps at SS and 142.0 to 149.4 ps at FF. The
top's ``clk`` registers now lie 13.4 ps (SS) and 18.3 ps (FF) before the
partition's mean, against -0.7 and -7.0 ps at global route in
``runs/top_clock_eco.rst``. The port registers stay well inside their
limits in ``func`` and ``capture``, at most 9.1 ps from the mean for
``clk`` (capture at FF) and 4.4 ps for ``axi_clk``.

3 ECO
=====

The ECO ran in every mode on the routed database, as written. The setup
guard held no net, because every mode had more than 60 ps of setup slack.
It inserted 145 buffers for slew and 824 hold buffers (156 in ``func``, 12
in ``shift`` and 656 in ``capture``), rerouted 1,851 nets and took 2,846 s
on 7 threads. No figure came out worse than before the ECO::

    [INFO RSZ-0038] Inserted 145 buffers in 60 nets.
    [INFO RSZ-0032] Inserted 656 hold buffers.
    eco: 1851 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    router DRC         0 markers
    slew, least slack  27.1 ps against 320 ps

Capture had 656 endpoints under the 10 ps hold margin, though only a few
of them missed. Those buffers cost ``func`` setup: its worst path, from
``scan_in[1]`` into ``u_partition7``, went from above +120 ps to +46.0 ps,
and it now passes four hold buffers.

4 Sign-off and flat checks
==========================

The sign-off command ran its slack, clocks and electrical groups on the
final database (``--only slack,clocks,electrical -j 3``). Every item of the
three groups passed. Each group still reads FAIL, because a row of the
pending list now has nothing under it, which the command counts as a
failure::

    FAIL  slack        72 of 75 items passed, 195 s
            fail pending/setup/capture/SS: nothing fails under the pending row nilgiri_pim:slack:setup/capture/SS: remove the row
    FAIL  electrical   25 of 26 items passed, 195 s
    FAIL  clocks       38 of 39 items passed, 1143 s
            fail pending/port_skew/*/clk: nothing fails under the pending row nilgiri_pim:clocks:port_skew/*/clk: remove the row
    figures: period_ns=1.111 setup_slack_ns=0.039786 hold_slack_ns=0.006706
    SIGNOFF FAIL nilgiri_pim (not signed off): 0 passed; failed: slack, clocks, electrical

The stale rows are ``slack:hold/func/FF``, ``slack:hold/mbist/FF``,
``slack:setup/capture/SS``, ``electrical:slew/*/SS`` and
``clocks:port_skew/*/clk``. They stay in the list, since they describe
the clean rebuild of 32e5055 (``clean_rebuild.rst``), where they still fail. The worst setup, +39.8 ps in
capture at SS, runs from ``scan_in[1]`` into ``u_partition7``. Capture at SS
reads +118.1 ps from ``s_axi_araddr[11]`` to ``u_axi.ar_word[9]`` and
+245.8 ps from ``u_axi.ar_word[1]`` to ``s_axi_rdata[2]``. The worst hold,
+6.7 ps in capture at FF, runs from ``col_in_data[689]`` into
``u_partition2``.

The flat sessions of ``scripts/checks.mk`` ran on the final netlists and
parasitics in all four modes, by the same commands as its rules, since
``make clock-skew`` would have rebuilt the partition. The clock-skew check
passed, and flat timing failed on hold at FF in two modes::

    clk skew func slow ps                                          89.1             <= 100  PASS
    clk skew func fast ps                                          59.0             <= 100  PASS
    clk skew capture fast ps                                       62.6             <= 100  PASS
    clock-skew: PASS
    flat shift fast hold WNS/TNS ps                       -3.0 / -145.3               >= 0  FAIL
    flat capture fast hold WNS/TNS ps                     -3.1 / -157.0               >= 0  FAIL
        worst hold: col_in_data[699] -> u_partition2/u_slice1/column_q[59]$_DFF_P_/D, 146 failing endpoints
    flat-timing: FAIL (2 failed)

The flat hold misses lie on ``col_in_data`` into the partitions' column
registers. In capture and shift the port budgets are referred to a top
register near the mean of ``clk`` (``u_ucode.g_word[15].g_byte[0]`` in
capture at FF), and the top's ``clk`` registers now lie about 13 ps (SS)
and 15 to 20 ps (FF) before the partition's registers (flat means 445.1 ps for the top and 453.5
to 462.7 ps for the partitions at SS in ``func``). The same paths keep
+4.3 ps in ``func`` at FF, and the sign-off, which times the partitions by
their views, reads +6.7 ps on them.

5 Comparison
============

The figures of this run are set beside those of ``runs/top_final.rst`` in
the following table.

=================================  ===================  ===================
Figure                             Last build           This run
=================================  ===================  ===================
Setup slack, sign-off              -26.7 ps (capture)   +39.8 ps (capture)
Setup slack, func SS, sign-off     +56.0 ps             +46.5 ps
Hold slack, sign-off               -5.9 ps (func FF)    +6.7 ps (capture)
Port skew, sign-off                81.2 ps              21.2 ps
Clock skew (top registers)         190.5 ps             81.6 ps
Clock skew across the hierarchy    176.3 ps (SS)        89.1 ps (SS)
Flat hold, worst mode              -6.0 ps              -3.1 ps (capture)
Flat capture setup, SS             +27.6 ps             +4.3 ps
Own cells at global route          12,867               12,704
Hold buffers of the tree stage     1,291                1,161
ECO buffers, hold and other        463 and --           824 and 145
Nets rerouted by the ECO           2,141                1,851
Detailed route                     2,788 s, 8 threads   2,764 s, 5 threads
ECO                                3,260 s, 8 threads   2,846 s, 7 threads
Own standard cells, final          13,344               13,673
=================================  ===================  ===================

The flat capture setup at SS lies on ``scan_in[1]`` into ``u_partition7``,
the path that the ECO's hold buffers slowed (section 3).

6 Not run or open
=================

* The trunk's root net leaves the clock layers at global routing (section
  2). Its cause was not found, and the partitions' clock pins are 9 ps
  apart after extraction where the clock tree stage had 0.5 ps.
* The flat clock-skew check was not run at global route. It ran on the
  final database only, and the one-corner sessions' estimate stood in for
  it there (101.5 ps at SS, 67.6 ps at FF).
* Flat hold misses by 3.1 ps on 146 ``col_in_data`` endpoints in capture
  and shift at FF. The ECO times the partitions by their views and does
  not see them.
* Five rows of the pending list are stale on this build (section 4).
* The sign-off command ran only its slack, clocks and electrical groups.
  DRC, LVS, IR, power, gate simulation and the other groups were not run
  on this database.
* The ECO's hold margin of 10 ps put 656 buffers into ``capture`` alone.
  Whether a smaller count would do was not tried.

6 Trunk layers in release 1.0.1
===============================

The trunk's nets were read again on the final top database of build E of
release 1.0.1 (``rebuild_nomirror.rst``) with ``scripts/net_layers.tcl``,
which sums each net's routed segments by layer. The root net lies on M6
and M5 for all but its pin access, so the M4 detour of section 2.1 does not
appear in this build. The eight nets with no M6 are the short drops from
the last trunk stage to the partitions' clock pins::

    CHECK_DB=build/nilgiri_pim/final/final.odb CHECK_NETS='clknet_*trunk*' \
      openroad -exit -no_init -no_splash -threads 1 scripts/net_layers.tcl

    clknet_trunk_0           CLOCK    M3     0.64  M4     0.10  M5    10.10  M6   269.57
    clknet_trunk_1           CLOCK    M3     0.36  M4     0.20  M5     2.53  M6   134.59
    clknet_trunk_8           CLOCK    M3     0.12  M4     0.18  M5     0.46  M6   134.74
    clknet_trunk_2           CLOCK    M3     0.08  M4     1.18  M5     0.11  M6    66.43
    clknet_trunk_12          CLOCK    M3     0.07  M4     1.15  M5     0.10  M6    66.24
    clknet_trunk_3           CLOCK    M3     0.03  M4     0.21  M5     3.57
    net_layers: 15 nets of build/nilgiri_pim/final/final.odb, lengths in um

The cause of the detour in the earlier build was not found, and a later
build can still show it. The script is not a step of ``make``.
