==============
Outline resize
==============

The partition's outline was resized so that the routed partition, not the
scan netlist, fills 54% of its core. The placement run below is ``make
ci-flow NUM_CORES=3`` at commit ef70cbf, in a build folder of its own. It was
repeated from an empty build folder once the documents had been updated
(commit c6013a0), in 7 min 23 s, with the same figures. The earlier figures are
those of the last full build (commit bd67692) and of the clock tree run
(run record Partition clock tree).

1 Cause
=======

The floorplan sized the core so that the scan netlist's cells, the macros
and the taps filled 54%. The clock tree, its delay pads, the hold buffers and
the repairs then add cell area, and the routed partition read 56.6% after the
tree rebuild (57.2% before), outside the 52 to 56% band of the results
check. The cell areas behind the growth are given in the following table.

==========================================  ============  ==================
Database                                    Cell area     Growth
==========================================  ============  ==================
Scan netlist                                2,836.3 um2
Placed, last full build                     2,781.5 um2
Routed, clock tree run                      3,023.2 um2   1.066 from scan,
                                                          1.087 from placed
==========================================  ============  ==================

Cell area leaves out the macros and the 1,520 taps and endcaps (44.3 um2).

2 Change
========

The floorplan grows the scan netlist's cell area by 1.066 before it solves
for the height. The width stays four slices of 259 sites. The floorplan's
log gives::

    floorplan: cells 2836.3 um2, macros 936.3 um2, core 55.944 x 132.840 um
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 57.024 133.920 ) um
    [INFO IFP-0104] Effective utilization:                0.508

The placement check held the placed figure to 52 to 56%, which fits an
outline sized on the scan netlist. It now grows the placed cells by 1.087
before it holds the figure to the same band, and prints both. On the last
full build's placed database, with the old outline, it fails as it must::

    FAIL  utilization 53.2% placed, 56.6% routed (cells x 1.087) within 52..56%

The top's floorplan takes the partition's height from its LEF, so the top
grows by 6.48 um in height. Its floorplan check has no fixed height, and its
aspect ratio (3.0 to 4.0) still holds. The bump feed points were regenerated
on the new top grid by ``make nilgiri-bump-sources``. The bump rows and the
M9 straps do not move, so the file came out unchanged (225 VDD and 220 VSS
points).

3 Results
=========

The CI flow passed. The checks and early sign-off gave::

    PASS  utilization 50.7% placed, 53.9% routed (cells x 1.087) within 52..56%
    check_floorplan: all checks passed on build/pim_partition/results/3_place.odb
    SIGNOFF PARTIAL pim_partition (not signed off): 4 passed; not applicable: lock; ...
    SIGNOFF PARTIAL nilgiri_pim (not signed off): 4 passed; not applicable: lock; ...
    PASS  die 537.408 x 163.950 um, aspect 3.28 within 3.0..4.0
    check_floorplan: all checks passed on build/nilgiri_pim/results/3_place.odb

The figures before and after the change are compared in the following table.

=================================  ==========================  ==========================
Figure                             Before                      After
=================================  ==========================  ==========================
Partition core                     55.944 x 126.360 um         55.944 x 132.840 um
Partition die                      57.024 x 127.440 um         57.024 x 133.920 um
Partition die area                 7,267.1 um2                 7,636.7 um2
Taps and endcaps                   1,520                       1,592
Standard cells after placement     21,493                      21,524
Utilization, placed                53.2%                       50.7%
Utilization, placed cells x 1.087  56.6%                       53.9%
Utilization, routed                56.6% (clock tree run)      not run
SLVT share                         26.8%                       26.7%
Setup WNS at placement, SS, func   +51.8 ps                    +54.7 ps
Hold WNS at placement              +9.5 ps                     +8.7 ps
Top die                            537.408 x 157.470 um        537.408 x 163.950 um
Top die area                       84,625.6 um2                88,108.0 um2
Top aspect ratio                   3.41                        3.28
Top utilization, placed            71.3%                       71.8%
=================================  ==========================  ==========================

Both dies stay inside their outline goals, 7,100 to 7,700 um2 and 83,000 to
89,000 um2. Top utilization counts the partitions at their full outline.

4 Not run or open
=================

* Neither level was routed on the new outline, so 53.9% is an estimate from
  the growth of the earlier build. A taller core lengthens the clock trunk
  and moves the macros, which can change the number of pads and hold
  buffers.
* The top's die area leaves about 890 um2 below its goal's maximum, which is
  three more row pairs of partition height.
* The top's aspect ratio moves from 3.41 to 3.28, against the requirements'
  3.5.
* IR drop, the partition's views from a routed build and the full sign-off
  command were not run. The static drop figures of the integration notes
  rest on the old outline.
