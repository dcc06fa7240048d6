=========================
Clean rebuild of d46e732
=========================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` was started
at 10:03 UTC on a fresh clone of commit d46e732 with an empty build folder.
It holds the register-balanced partition tree, the resized outline, the
top's BUFx12 trunk, the all-mode ECO and the partition views whose checks
carry the partition's derates (``view_derates.rst``). The partition was
rebuilt from synthesis to GDS and signed off. The top's ECO stopped at 12:42
in its detailed route with DRT-1231, the steps after it failed for want of a
final top, and the command ended at 13:02 with status 2 after 2 h 59 min.

The ECO was changed in 68acbfe (section 3), and ``make signoff`` with the
same arguments ran again at 13:04 in the same clone and build folder, pulled
to 68acbfe. The build redoes a stage when its inputs' content changes, so
the partition's stages were taken as built (``partition-final passed`` in
1 s), the partition's checks and sign-off ran again with the same figures,
and the top ran again from its ECO. This second command is the one whose
results are given below. It was followed by ``make handoff NUM_CORES=4``.
The whole run is therefore one clean rebuild up to the top's routed
database, and a rerun of the top's ECO and later steps on it, not a single
command from an empty folder.

1 Partition
===========

The partition came out of the rebuild with the register-balanced tree and
the resized outline of the later commits. The figures of the clean rebuild
of 32e5055 (``clean_rebuild.rst``) and of this one are compared in the
following table. Skew and port skew are the sign-off's, insertion is the
view's register clock path at SS (rise), and hold buffers are the count that
the flow's hold repairs inserted.

===============================  ==============  ==============
Figure                           32e5055         d46e732
===============================  ==============  ==============
Sign-off                         PASS, 27        PASS, 27
Setup / hold slack               +26.4 / +10.0   +26.1 / +7.6 ps
Clock skew, sign-off             86.7 ps         63.0 ps
Port skew, sign-off              50.6 ps         29.8 ps
Register insertion at SS         179.6 to 266.9  236.0 to 304.1 ps
Hold buffers inserted            2,287           1,594
Standard cells, final            24,283          23,912
Utilization, own check           57.16%          54.05%
Die area                         7,267.1 um2     7,636.7 um2
Power at the workload            16.19 mW        16.39 mW
===============================  ==============  ==============

The sign-off gave::

    SIGNOFF PASS pim_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run again from a clone beside the locked limits with ``--release`` on the
same databases, it read ``SIGNOFF PASS pim_partition: 29 passed``, lock
and record included.

2 Top through routing
=====================

The partition's views now carry its derates in their setup and hold checks
(``view_derates.rst``), so the top repairs hold on ``col_in_data`` that it
did not see before. The stage reports gave the following figures (func,
``scan_en`` free).

==========  =================  ===========  ========  ===========  ===========
Stage       SS setup WNS (ps)  FF hold      Overflow  Router DRC   Own cells
==========  =================  ===========  ========  ===========  ===========
clock tree  +73.4              +10.0        --        --           14,735
global      +47.4              +9.8         0         --           15,273
detailed    +99.2              -10.9        --        0            15,273
final       +77.3              +10.1        --        724 markers  16,463
==========  =================  ===========  ========  ===========  ===========

The tree stage inserted 3,227 hold buffers (1,161 in ``top_trunk_route.rst``)
and global routing 537 more. Detailed routing took 2,336 s on 8 threads.

3 Top ECO
=========

The ECO repaired every mode as written: 131 buffers for slew and 1,059 hold
buffers, with no figure worse than before. Its detailed route then stopped
ten minutes in, on two pins of untouched microcode registers whose
neighbours had not changed::

    [ERROR DRT-1231] Pin u_ucode.g_word\[7\].g_byte\[1\].byte_value\[0\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_ucode.g_word\[1\].g_byte\[1\].byte_value\[4\]$_DFF_P_/SE does not have access point

68acbfe destroys the wires of registers that abut a changed cell (10 cells,
30 nets in this run) and, on DRT-1231, the wires of the named cells' nets,
and routes again in the same session. The second route ended, but its
passes from the fourth on took no time and left 724 markers, 700 of them
spacing between gated clock nets (``clknet_0_u_ucode.*.byte_clk``,
``clknet_0_u_axi.r_clk``) and the M1 and M2 rails. A detailed route of the
ECO's database in a new session (6 threads, outside the make) started at
410 markers and did not reduce them in three passes, and was stopped. The
sign-off's ``drc`` (the kit's deck on the merged GDS) and ``routing``
checks passed on this database, and its figure ``router_violations`` is 0.
The markers stand in the router's report only, and their cause is not
known.

4 Own checks
============

Every own step of ``make signoff`` passed on the final netlists and
parasitics: scan shift (76 chains), MBIST from the TAP (689 cycles, faults
named in partitions 5 and 1), flat timing, clock skew, targets, the
four-state run, coverage and the stacked IR check. The hierarchy figures are
as follows::

    flat func slow setup WNS/TNS ps                          29.8 / 0.0               >= 0  PASS
    flat func fast hold WNS/TNS ps                            7.2 / 0.0               >= 0  PASS
    flat capture slow setup WNS/TNS ps                       29.8 / 0.0               >= 0  PASS
    clk skew func slow ps                                          66.8             <= 100  PASS
    clk skew func fast ps                                          48.4             <= 100  PASS
    partition utilization % (cells+taps+macros)                   54.05             52..56  PASS
    port register insertion clk slow ps                           -28.0            <= 55.6  PASS
    port register insertion clk fast ps                           -19.4            <= 55.6  PASS
    VDD          0.210   0.663              0.263        0.829      1.091     3.00  PASS
    VSS          0.231   0.611              0.289        0.764      1.054     3.00  PASS

Flat timing no longer reads misses into the partitions that the sign-off
does not. Its worst hold is +7.2 ps at FF, across a partition boundary, and
the sign-off's worst is +6.6 ps in shift at FF.

5 Sign-off of the top
=====================

Every item of the top's sign-off passed. The command failed only on the
rows of the pending list of d46e732, under which nothing failed any more::

    FAIL  electrical   25 of 26 items passed, 569 s
            fail pending/slew/*/SS: nothing fails under the pending row nilgiri_pim:electrical:slew/*/SS: remove the row
    FAIL  slack        72 of 74 items passed, 569 s
            fail pending/hold/func/FF: nothing fails under the pending row nilgiri_pim:slack:hold/func/FF: remove the row
    FAIL  clocks       38 of 39 items passed, 1222 s
            fail pending/port_skew/*/clk: nothing fails under the pending row nilgiri_pim:clocks:port_skew/*/clk: remove the row
    PASS  drc          3 of 3 items passed, 3054 s
    figures: ... setup_slack_ns=0.045872 hold_slack_ns=0.006625 ... power_mw=134.39 ...
    SIGNOFF FAIL nilgiri_pim (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The rows were removed in 1ed1169. The top's worst setup is +45.9 ps in
capture at SS, its worst hold +6.6 ps in shift at FF, port skew 22.6 ps and
power 134.39 mW. ``make handoff`` then wrote every view.

6 Release runs
==============

``signoff run --release`` ran on the same databases at both levels, from a
clone whose pending list was empty and whose ``runs/signoff.csv`` held this
rebuild's figures (partition at 9e3d8d2, top at 1ed1169; neither commit
changes a flow input after 68acbfe)::

    SIGNOFF PASS pim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nilgiri_pim: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared the locked limits (``lock``) and the recorded figures
(``record``) and passed them.

7 Not run or open
=================

* The rebuild is one command from an empty folder up to the top's routed
  database. The top's ECO and later steps come from a second command on it.
* The 724 router markers of section 3 stay in the ECO's report. The ECO's
  route after DRT-1231 should run in a new session; that is not yet in the
  flow.
* The top's own cells are 16,463 against about 12,000 at the specification's
  estimate, most of them hold buffers on the partition inputs that the views'
  derates now show.
