=============================
Top clock trunk and ECO modes
=============================

The top's clock tree was rebuilt on the placed database of the last full
build (``runs/top_final.rst``), and its clock tree and global-route stages
were run again by their scripts (``flow/nilgiri_pim/cts.tcl`` and
``global_route.tcl``, 3 threads). The ECO stage was rewritten and run on
that build's routed database with detailed routing left out. Neither the
new detailed route nor the sign-off command has run on these changes.

1 Clock tree
============

1.1 Cause
---------

Three causes were found in the last build's clock tree.

* BUFx2 chains ahead of the register trees slow by 1.8 to 2.1 times from FF
  to SS, the partition's BUFx12 tree by 1.6 times, so no chain length met
  both corners. The chains also aimed at the partition's latest register.
* The tree builder balanced the gated branches coarsely. The broadcast
  launch gate's 37 registers came 70 ps after the other ``clk`` registers,
  and the 18 free AXI registers 80 ps before the 1,024 behind the microcode
  gates. These registers were the failing port registers
  (``u_broadcast.op_scalar_b[2]``, ``u_axi.w_held``).
* The register tree hung off the trunk's root net, whose third load made
  the eastern partitions 15 to 20 ps later. With that load taken off, the
  global router put the two halves of the trunk on M4 and M6, and the
  partition pins still came 19 ps apart at SS.

1.2 Fix
-------

Every trunk net has exactly its two children. Each clock's registers form a
branch with one driver for the free registers and one for the clock gates,
and the tree builder builds trees on those nets and the gates' outputs only.
BUFx12 delay lines, trimmed by BUFx12f, balance the gated registers to the
free ones, the ``clk`` branch to the partition pins plus the midpoint of the
view's earliest and latest register at each corner, and the AXI branch to
the ``clk`` branch in ``func`` and, through the test clock mux, in
``capture``. Clock nets route on M5 and M6 and are estimated on both. The
tree stage reported its lines as follows::

    cts: clk_gates_delay line of 0 stages (0 BUFx12f), errors -4.0 -4.0 ps
    cts: axi_free_delay line of 5 stages (0 BUFx12f), errors -0.6 +2.8 ps
    cts: clk_delay line of 13 stages (1 BUFx12f), errors +2.4 -3.7 ps
    cts: axi_delay line of 6 stages (1 BUFx12f), errors -5.5 -10.2 +8.2 -1.5 ps

1.3 Results
-----------

The figures at global route are given in the following table. Skew across
the hierarchy comes from the flat clock-skew check (``scripts/checks.mk``,
``func`` and ``capture``, top parasitics estimated from the global route);
the rest from ``corner_report.tcl``, one corner and mode a session.

==================================  ==================  ==================
Figure (global route)               Last build          This change
==================================  ==================  ==================
Skew across the hierarchy, SS       193.3 ps            84.7 ps
Skew across the hierarchy, FF       90.7 ps             56.0 ps
Port skew ``clk``, func SS          +71.4 ps            -4.6 ps
Port skew ``clk``, capture SS       -78.5 ps            +14.5 ps
Port skew ``axi_clk``, func SS      -78.8 ps            +13.6 ps
Port-register insertion, SS         +83.0 ps            +22.0 ps
Top ``clk`` mean - partition, SS    +71.9 ps            -0.7 ps
Top ``clk`` mean - partition, FF    +13.2 ps            -7.0 ps
Partition clock pins, SS            248 to 263 ps       231 to 236 ps
Setup WNS func / capture, SS        +29.6 / -236.1 ps   +101.9 / -128.5 ps
Hold WNS func / capture, FF         +9.5 / -16.3 ps     +9.9 / -11.4 ps
Hold buffers of the tree stage      1,291               1,125
==================================  ==================  ==================

At the clock tree stage the flat check read 80.4 ps at SS and 52.0 ps at
FF, and at global route ``mbist`` read as ``func`` and ``shift`` 53.8 and
39.8 ps. The hierarchy skew is now the partition's own: its registers and
register files span 419 to 504 ps at SS. The port-register insertion is now set by
the partitions' ``col_out_valid`` registers. Capture hold and setup are
left to the ECO and to the registered AXI read address.

2 ECO
=====

2.1 Cause
---------

The last ECO repaired hold in ``capture`` alone. Scan inputs whose hold is
tighter in ``func`` (the ``axi_clk`` source latency of 30 to 120 ps lies
between ``scan_in`` and the microcode registers) kept -5.9 ps, and the
earlier stages' ``func`` hold buffers on the AXI inputs stayed on the
capture setup path. One net that the ECO rerouted came back 0.04 ps over
the slew limit, because ``repair_design`` repairs only nets over the limit
and uses its margin as the target.

2.2 Fix
-------

OpenSTA holds one SDC a session here: multi-mode scenes crash on input
delays with a reference pin. The ECO loads each mode in turn by clearing
the timer and reading its SDC and the routed parasitics again. It records
every mode's slack, repairs slew against a limit tightened to 272 ps, and
repairs setup by sizing with the cells of hold-tight paths held. Hold is
then repaired in every mode with the nets of paths that have less than
60 ps of setup slack in any mode held, so no hold buffer lands on a path
that another mode needs. Every mode is timed again, a mode left with a
hold miss is repaired again, and where a mode's setup fell below zero and
below its slack before the ECO, the ECO's buffers on its failing paths are
removed.

2.3 Results
-----------

The ECO ran on the last build's routed database up to the incremental
global route (7 minutes, 3 threads), without detailed routing. The table
below gives its own figures, from routed parasitics with the changed and
port nets estimated, and in parentheses the one-corner sessions on the
global-route estimates of the same database.

=================  ==================  ==================
Mode, corner       Before (ps)         After (ps)
=================  ==================  ==================
func SS setup      +58.9 (+29.6)       +58.9 (+29.6)
func FF hold       -8.9 (+9.5)         +10.0 (+9.5)
shift FF hold      -12.7 (-16.3)       +10.0 (+8.9)
capture SS setup   -214.4 (-236.1)     -76.8 (-94.6)
capture FF hold    -12.7 (-16.3)       +10.0 (+6.2)
SS hold, all       -9.5 (-12.1)        +23.3 (+14.3)
=================  ==================  ==================

The ECO added 151 buffers for slew and 190 hold buffers and left 656 nets
to be routed again (the last ECO: 463 hold buffers and 2,141 nets). No
figure came out worse than before. None of the new hold buffers lies on
the 322 capture paths from the AXI inputs with less than 60 ps of setup
slack. The hold buffers that the earlier stages put there for ``func``
hold stay. ``place5470`` now drives one repair buffer at 77 ps of slew.

The undo and the second hold round were exercised in one more run, with the
setup guard off and setup counted as worse below 100 ps. Capture's hold
buffers on ``scan_in[2]`` had taken the ``func`` path from that pin into the
partitions down to about 31 ps. The ECO removed the four buffers on it
(``hold7561``, ``hold7562`` and two slew buffers), ``func`` setup at SS rose
to +47.1 ps, and capture's hold took two buffers elsewhere. Without the
guard, two new hold buffers landed on the capture-tight AXI input paths,
and capture setup at SS ended at -101.9 ps against -76.8 ps with it.

3 Not run or open
=================

* Detailed routing after the new clock tree, the ECO with detailed routing
  and extraction, and the sign-off command have not run on these changes.
  The ECO's figures above rest on estimates for the nets that it changed,
  and it ran on the last build's routed database, whose clock nets use M4
  to M7 (the ECO's layer setting was set to match for that run).
* The delay lines cannot meet both corners exactly: a BUFx12 stage slows by
  1.67 times from FF to SS, the trunk and the partition's tree by about
  1.6. The ``clk`` line is left 2.4 ps (SS) and 3.7 ps (FF) off, the AXI
  line up to 10.2 ps.
* The midpoint of the view's earliest and latest register stands for the
  partition's mean. In flat timing the top's mean lies 3 ps (SS) and 6 ps
  (FF) before the partition's register mean.
* Capture setup from ``s_axi_araddr`` to ``s_axi_rdata`` still misses. The
  ECO's setup repair may not touch the 4,260 cells of hold-tight paths,
  and the cause is in the RTL.
* The ECO's undo and second hold round have run only in the test run of
  section 2.3, not in a regular run.
