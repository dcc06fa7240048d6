=================================================
The top's clock tree stage does not repeat
=================================================

The single-command rebuild of ac9b31e (``rebuild_ac9b31e.rst``) and the
rebuild of d46e732 gave the same placed top but different clock tree
databases; the first difference in their logs is the number of cells that
``optimize_mirroring`` mirrored at the end of the stage (7,212 against
7,211). This record tests that step on its own.

1 Runs
======

The top's clock tree stage (``flow/nilgiri_pim/cts.tcl``) ran four times
outside make, each in a folder of its own with copies of the rebuild's
``3_place.odb``, the partition's views and the flow files, on 4 threads,
two at a time:

=====  ==========================  =================  ==========================
Run    Flow                        Mirrored cells     ``4_1_cts.odb`` (MD5)
=====  ==========================  =================  ==========================
a      as committed                7,212              d2d90d7f... (as ac9b31e)
b      as committed                7,211              780b861e... (as d46e732)
c      ``optimize_mirroring`` out  --                 06807ba3...
d      ``optimize_mirroring`` out  --                 06807ba3...
=====  ==========================  =================  ==========================

Runs a and b read the same files and wrote the two databases that the two
rebuilds had written. Runs c and d, without the mirroring step, wrote the
same database byte for byte, and all four inserted the same 3,227 hold
buffers.

2 Result
========

``optimize_mirroring`` in the installed OpenROAD does not give the same
result on the same input. The step is called five times in the flow (the
partition's placement, scan stitching and clock tree; the top's placement
and clock tree). Only one pair of runs without it was made, which shows the
top's clock tree stage repeating once, not that every stage repeats.

At the time of these runs the flow still called the step, so release 1.0's
figures carry this spread. At the top's clock tree stage mirroring reduced
the half-perimeter wire length by 1.2% (the stage's log in the rebuild),
which is what leaving it out costs there. 080dcd7 took the step out of all
five places; ``rebuild_nomirror.rst`` records the two builds that followed.
