=======================
Partition clock tree
=======================

The partition's clock tree was rebuilt so that its registers, latches and
register files are balanced, not the clock pins of its 79 clock gates. The
stages were run one at a time in OpenROAD (4 threads) from the stitched
database of the previous full build, whose synthesized netlist is
unchanged. The earlier figures are those of that build (commit bd67692,
``partition_final.rst``). Scripts are those of commit 31fef9d and later.

1 Cause
=======

The tree builder treats each clock gate's clock pin as a sink with an
insertion delay and builds a tree of its own to the 79 gate pins, in
clusters of up to four gates within 56 um. The gate pins arrived from 155 to
217 ps at SS, and each gate's own subtree added 68 to 104 ps according to
its fanout (17 to 129 registers). The builder's latency balancer evened out
only each subtree's mean against the ungated registers, with four BUFx12 in
series on the ungated trunk. The tree stage's own report showed it::

    292.9 source latency u_slice1/gen_lane[0].u_lane/m1_valid$_SDFF_PN0_/CLK ^
   -137.7 target latency u_slice1/gen_lane[0].u_lane/u_m2_gate.u_icg/CLK ^

The register files were hung on the net above their nearest ungated leaf,
which runs across the whole north half, and arrived 295 to 301 ps at SS,
19 ps after the latest register and 40 ps after the register mean. Their
view asks 50 ps of hold on every input, and 456 of the 2,264 hold buffers
went to those inputs. Hold buffers behind register-to-register paths came
to 770. The remaining 1,489 sit on input ports (1,280 on ``col_in_data``),
because the port budgets allow 0 ps of minimum input delay at the mean
register arrival, and they do not depend on the tree.

2 Changes
=========

The changes are in ``flow/pim_partition/cts.tcl`` and the new
``flow/pim_partition/clock_balance.tcl``.

* After the tree is built, every clock buffer that drives two or more pins
  is moved to the middle of them, leaves first. The builder had left leaf
  buffers behind the lane gates up to 44 um from their registers, and the
  router takes leaf nets on M1 to M3, where one of them reached 69 ps of
  clock slew at TT in a trial run (limit 60). The buffers on the clock
  port's net stay by the pin.
* Each register file has a BUFx12 of its own, fed from the root of the
  ungated register tree, so that it arrives early and can be delayed.
* The registers are balanced in groups: the registers behind each gate,
  each ungated leaf, and each register file. Every group is delayed at its
  pin (the gate's clock pin or the leaf buffer's input) by a chain of BUFx2
  pads to the latest group's mean arrival, at SS and FF together, in up to
  three rounds. A pad adds about 19.5 ps at SS and 10.3 ps at FF.
* The register files are clocked 20 ps (at SS) ahead of the latest group,
  at the early edge of the registers. Their paths keep over 500 ps of setup
  slack both ways.
* The tree and global route reports give the range of register clock
  arrival at both corners.

The stage's log gives the balancing::

    cts: slow register groups at 225.4 to 289.0 ps
    cts: fast register groups at 131.8 to 169.8 ps
    cts: round 1 padded 94 groups, 119 pads in all
    cts: round 2 padded 8 groups, 127 pads in all
    cts: round 3 padded 1 groups, 128 pads in all
    [INFO RSZ-0032] Inserted 1657 hold buffers.

Three other ideas were tried at the tree stage and dropped.

* Small gates as leaf drivers: the 60 gates of 20 registers or fewer were
  moved among their registers and driven without a subtree, which saved 171
  BUFx12. An ICGx1 driving 17 registers gave 77 to 146 ps of clock slew at
  TT against 60.
* A second round of pads on the global routes, where one pad is 20 ps at
  SS: it padded 93 groups by one pad each and widened the range from 27 to
  43 ps, since most groups were short by less than a pad.
* Level balancing: ``clock_tree_synthesis -balance_levels`` is obsolete in
  the installed OpenROAD and does nothing.

3 Tree and global route
=======================

Figures were read at each corner in a session of its own, with only that
corner's Liberty loaded, on the stage's parasitics: placement estimates with
M5 clock wires after the tree, global routes after global routing. A
latency is the mid point of early and late arrival, as the flat timing
script counts it. Skew is the spread over all 2,240 clock pins of
flip-flops, lockup latches and register files (8 pins). Setup is at SS and
hold at FF, for all endpoints in ``func`` with ``test_mode`` and
``scan_en`` free. The table below gives the figures before and after the
change.

=============================  ==============  ==============  ==============  ==============
Figure                         Tree, before    Tree, after     Global, before  Global, after
=============================  ==============  ==============  ==============  ==============
Skew at SS (registers only)    84.5 (65.3) ps  27.8 (22.0) ps  81.7 (65.9) ps  36.9 (31.7) ps
Skew at FF (registers only)    54.2 (42.2) ps  18.0 (15.3) ps  52.3 (39.3) ps  22.9 (22.9) ps
Insertion at SS                216.9..301.4    271.2..299.0    225.4..307.1    282.8..319.6
Insertion at FF                126.4..180.7    156.4..174.4    131.8..184.2    164.6..187.5
Mean latency at SS             257.6 ps        285.3 ps        266.2 ps        300.3 ps
Register files against mean    +40.9 ps        -12.8 ps        +39.0 ps        -16.5 ps
Hold buffers (added)           2,264           1,657           5               3
Setup WNS at SS                +19.0 ps        +15.3 ps        +14.5 ps        +11.7 ps
Hold WNS at FF                 +9.6 ps         +9.1 ps         +10.2 ps        +8.8 ps
Clock pin slew at TT           43.3 ps         35.2 ps         48.0 ps         38.7 ps
Utilization                    57.10%          56.60%          57.13%          56.62%
=============================  ==============  ==============  ==============  ==============

Of the 1,657 hold buffers, 158 sit on register file inputs (456 before),
315 behind register-to-register paths (770) and 1,337 on input ports
(1,489). The tree adds 128 pads (9.3 um2, 0.13% of the core). Utilization
counts cells, taps and macros over the core.

The skew grows by about 9 ps from the tree's estimates to the global
routes. There the gated groups arrive about 15 ps later than estimated and
the ungated ones about 10 ps later, because the gates' trunk runs longer. In
one trial the ungated north branch read 35 ps later, on a net that the
router had taken partly on M3, before its buffer was moved to the middle of
its leaves.

4 Routing and sign-off
======================

Detailed routing, the ECO stage on extracted parasitics and the final stage
followed (``route.tcl``, ``eco.tcl``, ``finish.tcl``), then the GDS and the
scan chain check. The router and the ECO ended with no violation, and the
nine chains traced in their described order::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 11 hold buffers.
    eco: 67 cells placed or moved, 127 nets rerouted

The timing and clock groups of the sign-off command were run on the result
with ``--only slack,clocks,electrical``::

    PASS  slack        72 of 72 items passed, 122 s
    PASS  electrical   25 of 25 items passed, 122 s
    PASS  clocks       20 of 20 items passed, 254 s
    figures: period_ns=1.111 setup_slack_ns=0.041875 hold_slack_ns=0.010032

The sign-off figures are compared with those of the previous build in the
following table. The register arrival range is read as in section 3 on the
final extracted parasitics, and utilization from the final database.

==============================  ======================  ======================
Figure                          Before                  After
==============================  ======================  ======================
Setup slack, worst mode/corner  +26.4 ps                +41.9 ps
Hold slack, worst mode/corner   +10.0 ps                +10.0 ps
Clock skew                      86.7 ps                 49.2 ps
Clock latency (mean)            243.9 ps                269.8 ps
Port skew                       50.6 ps (limit 55.6)    36.8 ps (limit 55.6)
Clock slew at TT                41.6 ps (limit 60)      27.4 ps (limit 60)
Register arrival at SS          207.8..289.2 ps         257.5..286.2 ps
Register arrival at FF          122.8..174.6 ps         150.1..169.7 ps
Hold buffers (tree, GR, ECO)    2,264, 5, 18            1,657, 3, 11
Placed cells                    24,283                  23,783
Utilization                     57.2%                   56.6%
==============================  ======================  ======================

5 Outline for 54%
=================

Utilization stays outside the floorplan check's 52 to 56% after the tree.
The floorplan sizes the core for 54% on the scan netlist, and the tree, its
pads and the hold buffers add 3.1 points. The cells, taps and macros of the
final database take 4,003.9 um2 (taps 0.351 um2 for each um of core
height). Keeping the four slices of 259 sites (core width 55.944 um), the
core height that gives 54% is 132.60 um, or 132.84 um in whole row pairs.
That outline is given in the following table. It was not applied, because
the top's floorplan depends on the partition's outline.

=============  ====================  ====================
Figure         Now                   For 54%
=============  ====================  ====================
Core           55.944 x 126.36 um    55.944 x 132.84 um
Die            57.024 x 127.44 um    57.024 x 133.92 um
Die area       7,267.1 um2           7,636.7 um2
Utilization    56.6%                 53.9% (same cells)
=============  ====================  ====================

The die area stays inside the locked goal of 7,100 to 7,700 um2. A taller
core also lengthens the tree's trunk and moves the macros, so the figure is
an estimate until the partition is rebuilt on it.

6 Not run or open
=================

* The full sign-off command was not run on this build. DRC, LVS, IR,
  power, gate-level simulation, equivalence and the remaining groups rest
  on the previous build. The partition's views and the top were not rebuilt
  on it.
* The mean clock latency rose by 26 ps at SS, because every group is
  delayed to the latest. The top balances its own registers to the
  partition's internal registers and needs the new views.
* Input port hold still takes 1,337 buffers, 1,280 of them on
  ``col_in_data``, whose budget allows 0 ps of minimum delay at the mean
  register arrival. Clocking the column input registers early would save
  most of them, within the 55.6 ps port skew limit. It was not tried.
* The ungated tree's trunk nets stay long, and their delay on global
  routes depends on the layers that the router gives them, which varied by
  up to 35 ps between trial runs.
* Paths through the register file rest on its typical-only view, so its
  hold and setup figures are estimates.
