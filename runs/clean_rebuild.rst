=====================
Clean rebuild, 32e5055
=====================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` was run
once, as one command, on a fresh clone of commit 32e5055 with an empty build
folder, followed by ``make handoff NUM_CORES=4``. Both levels were rebuilt
from synthesis to GDS, ECOs included, and every step of the target ran. The
run took 3 h 18 min (05:21 to 08:39 UTC). Scripts of later commits (the
partition's register-balanced tree, the resized outline, the top's new trunk
and all-mode ECO, the flat-timing script that times as the sign-off does)
were not part of it.

.. image:: top_final.png

1 Steps
=======

The steps and their results are given in the following table, in the order
that the target runs them. The partition's checks ran beside the top's flow.

======================  ========  ======  =========================================
Step                    Start     Result  Remark
======================  ========  ======  =========================================
partition-final         05:21:31  pass    synthesis to GDS, 55 min
partition-abstract      06:16:57  pass    LEF and Liberty, one corner a session
scan-shift-partition    06:17:49  pass    9 chains, swapped description fails
signoff-partition       06:18:53  pass    SIGNOFF PASS, 16 min
nilgiri-final           06:17:49  pass    synthesis to GDS, 87 min
scan-shift-top          07:44:26  pass    76 chains through both netlists
bist-final-top          07:46:10  pass    689 cycles, both fault runs name their macro
flat-timing             07:49:25  FAIL    script of 32e5055, see section 4
clock-skew              07:56:12  FAIL    182.2 ps at SS
targets                 07:56:14  FAIL    utilization, port-register insertion
fourstate               07:56:26  pass
coverage                07:56:34  pass    100% lines and branches at both levels
signoff-top             07:58:30  FAIL    see section 3
ir-peak                 08:39:19  pass    1.909% VDD stacked at 1.25 times peak
======================  ========  ======  =========================================

The stage times of the top were 83 s for the tree, 89 s for global routing,
38 min for detailed routing and 44 min for the ECO on 8 threads.

2 Partition
===========

The partition came out byte for byte as in an interrupted run of commit
39f6384 through stitching, and its figures equal those of the earlier
record (``partition_final.rst``) except for power, which the sign-off now
takes over the workload's full-rate loop (370.5 to 1,508.2 ns)::

    PASS  slack        72 of 72 items passed, 458 s
    PASS  clocks       20 of 20 items passed, 824 s
    PASS  gatesim      24 of 24 items passed, 948 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... power_mw=16.189 period_ns=1.111 setup_slack_ns=0.026432 hold_slack_ns=0.010017 ...
    SIGNOFF PASS pim_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock reads N/A because the clone had no locked limits beside it. The
limits in ``signoff/`` are the locked ones of this commit.

3 Top
=====

Two RTL changes of this commit answered the last record's misses. The
lane's loop assertion waits for the first reset, and gate simulation passed
every run from random starts. The AXI slave registers the read address
before the decode, and capture setup at SS went from -26.7 ps to +22.6 ps.
The sign-off then failed only where the pending list was out of date or the
old ECO left a miss::

    FAIL  slack        70 of 73 items passed, 471 s
            fail pending/setup/capture/SS: nothing fails under the pending row ...: remove the row
            fail hold/func/FF: -0.003277 ns (at least 0), scan_in[1] to u_ucode.g_word[13].g_byte[0].byte_value[3]$_DFF_P_/SI; 1 of 5504 endpoints miss
            fail hold/mbist/FF: -0.003277 ns (at least 0), scan_in[1] to u_ucode.g_word[13].g_byte[0].byte_value[3]$_DFF_P_/SI; 1 of 5504 endpoints miss
    OPEN  electrical   21 of 25 items passed, 471 s
            fail slew/func/SS: 1 pins over; worst place5605/Y 0.3596 ns (at most 0.32)
    OPEN  clocks       36 of 38 items passed, 937 s
            fail port_skew/capture/SS/clk: 0.083491 ns (at most 0.05555), u_axi.s_axi_rresp[1]$_SDFFE_PN0P_/CLK at 0.4476, mean 0.5311
            fail port_skew/capture/TT/clk: 0.059311 ns (at most 0.05555), u_axi.s_axi_rresp[1]$_SDFFE_PN0P_/CLK at 0.3252, mean 0.3845
    FAIL  gatesim      24 of 25 items passed, 986 s
            fail pending/*: nothing fails under the pending row nilgiri_pim:gatesim: remove the row
    PASS  ir           2 of 2 items passed, 891 s
    PASS  drc          3 of 3 items passed, 2442 s
    SIGNOFF FAIL nilgiri_pim (not signed off): 24 passed; failed: gatesim, slack; open: clocks, electrical; ...

The two pending rows under which nothing failed were removed after this run.
The remaining misses come from the old ECO and the old clock trunk, which
later commits replace (``top_clock_eco.rst``).

The main figures are given in the following table, against the earlier
record (``top_final.rst``).

===================================  ====================  ====================
Figure                               top_final (12c2e49)   This run (32e5055)
===================================  ====================  ====================
Capture setup, SS                    -26.7 ps              +22.6 ps
Func and mbist hold, FF              -5.9 ps, 5 endpoints  -3.3 ps, 1 endpoint
Worst slew at SS                     320.04 ps             359.6 ps
Port skew, capture SS                79.0 ps               83.5 ps
Port skew, func SS                   66.6 ps               passes
Gate simulation                      0 of 24               24 of 24
Power (workload)                     108.9 mW, whole run   131.56 mW, loop only
Static IR, top                       0.505%                1.314% VDD
Own cells placed                     12,867                13,345
Router DRC                           0                     0
===================================  ====================  ====================

4 Own checks
============

The scan shift simulation passed all 76 chains (72 partition chains of 238
to 239 flip-flops, 4 top chains of 329 to 332), and failed on the swapped
description with 404 mismatches. BIST from the TAP on the routed netlists
passed all 32 macros in 689 core cycles, and each fault run named only its
own macro (``FAIL 00400000`` for ``u_partition5.u_slice2``, ``00000010`` for
``u_partition1.u_slice0``).

The flat-timing step ran the script of this commit, which placed the port
budgets at the mean of every register and so read func hold at SS as
-8.1 ps. Section 5 gives the script of commit c8d5007 on the same
databases. The clock-skew check read 182.2 ps at SS in func, capture and
mbist (85.1 ps at FF), and the targets check failed the partition's
utilization (57.16%) and the port-register insertion of ``clk`` at SS
(+65.3 ps).

The stacked static drop at 1.25 times the loop's power was as follows::

    rail   partition %   top %  partition 1.25x %  top 1.25x %  stacked %  limit %
    VDD          0.213   1.314              0.266        1.643      1.909     3.00  PASS
    VSS          0.200   0.610              0.250        0.763      1.013     3.00  PASS

5 Flat timing on these databases
================================

The flat-timing, clock-skew and targets checks of commit c8d5007 were run
afterwards on this rebuild's final netlists, parasitics and databases
(``make flat-timing clock-skew targets`` in a clone of c0f7874, with the
inputs named on the command line, 4 jobs of 1 thread). They read the
sign-off's hold miss on the same endpoint, and paths into the partitions
that the partition's timing view reads better::

    flat func fast hold WNS/TNS ps                          -3.3 / -3.3               >= 0  FAIL
        worst hold: scan_in[1] -> u_ucode.g_word[13].g_byte[0].byte_value[3]$_DFF_P_/SI, 1 failing endpoints
    flat func slow setup WNS/TNS ps                       -15.0 / -16.7               >= 0  FAIL
        worst setup: scan_in[1] -> u_partition7/u_slice2/gen_operand[1].operand_b_part_q[4]$_DFF_P_/SI, 2 failing endpoints
    flat capture slow setup WNS/TNS ps                    -39.6 / -95.0               >= 0  FAIL
        worst setup: scan_in[1] -> u_partition7/u_slice2/gen_operand[1].operand_b_part_q[4]$_DFF_P_/SI, 4 failing endpoints

Mbist reads as func. Capture setup at SS on the top's own AXI paths is no
longer among the failing paths, as in the sign-off. The setup misses into
``u_partition7`` come from ``scan_in`` arriving with a slow slew that the
view, written with an ideal input slew, does not see (``flat_timing.rst``).
Clock skew and targets read as in the run's own steps (182.2 ps at SS,
57.16%, +65.3 ps).

6 Hand-off views
================

``make handoff`` then wrote 26 views from the final databases and checked
that the partition views equal those the top was built on::

    handoff: 26 views checked, manifest in build/handoff/MANIFEST
    # MANIFEST written by scripts/handoff_manifest.py, commit 32e5055 with uncommitted changes
    pim_partition/pim_partition.lef                    97682  build/pim_partition/final/final.odb, abstract
    pim_partition/pim_partition_slow.lib              478011  build/pim_partition/final/final.odb and final.spef, SS 0.63 V 100 C
    nilgiri_pim/nilgiri_pim.gds                    119507274  build/nilgiri_pim/final/final.def of final.odb, with pim_partition.gds and the kit's cells

The uncommitted change is ``runs/signoff.csv``, which the sign-off's
``--record`` writes; it is committed with this record.

7 Not checked or open
=====================

* The top is not signed off: func and mbist hold at FF, one slew pin, and
  port skew in capture miss, and the hierarchy's clock skew and
  port-register insertion miss the specification at SS.
* The partition's utilization is 57.16% against 54%.
* The partition's tree, outline and the top's trunk and ECO of later commits
  have not yet run in a clean rebuild.
* Mutants at the top took 34 min of the sign-off's 41.
