==============================
Nilgiri-PIM Integration Notes
==============================

.. sectnum::

Outline and pins
================

The block ``nilgiri_pim`` is a rectangle of 537.408 x 163.950 um, arranged
as the Nilgiri-PIM Specification, section 4.2, describes. Partition p
(57.024 x 133.920 um, orientation R0) has its origin at
x = 4.32 + 67.392p um, y = 24.03 um. The LEF abstract blocks M1 to M9 over the
whole outline.

The outline was resized after the partition's clock tree was rebuilt, so that
the routed partition fills 54% of its core. Its height now allows for the
1.066 growth in cell area from the scan netlist to the routed database that
the run record Partition clock tree gives in section 5. The partition and the
block grew by 6.48 um in height, and both stay inside their outline goals of
7,100 to 7,700 um2 and 83,000 to 89,000 um2.

Every signal pin lies on the die edge. The following table gives the pins of
each edge in order, as placed by the top floorplan and read from the final
database. M5 pins are 0.024 um wide and 0.192 um deep, and M4 pins on the west
edge are 0.192 um deep and 0.024 um wide. The east edge has no pins.

=====  =====  ======  ==========================================================
Edge   Layer  Pins    Order
=====  =====  ======  ==========================================================
North  M5     4,104   column pins, each straight above the partition pin it
                      feeds or that drives it, from ``col_in_data[0]`` at
                      x = 4.908 um to ``col_out_data[2047]`` at x = 532.476 um
South  M5     181     ``clk`` at x = 268.716 um. To its west at a 0.960 um
                      step ``rst_n``, ``cmd_valid``, ``cmd_data[0]`` to
                      ``cmd_data[63]``. To its east at the same step
                      ``axi_clk``, ``axi_rst_n`` and the AXI4-Lite channels in
                      the order AW, W, B, AR, R, each bus least significant
                      bit first, ending with ``s_axi_rresp[1]`` at
                      x = 378.156 um
West   M4     92      from y = 1.020 um at a 0.192 um step ``trst_n``, ``tck``,
                      ``tms``, ``tdi``, ``tdo``, ``test_mode``, ``scan_en``,
                      ``scan_in[0]`` to ``scan_in[8]``, ``scan_out[0]`` to
                      ``scan_out[75]``, ending at y = 18.492 um
=====  =====  ======  ==========================================================

Within partition p the 513 north pins run from west to east over four slices
of 13.986 um. Slice m carries the 16-bit column values 2m, 2m+1, 2m+8 and 2m+9,
each as its 16 ``col_in_data`` bits followed by the 16 ``col_out_data`` bits
of the same value, least significant bit first. ``col_out_valid[p]`` ends
slice 1, at the centre of the partition. Top bit 256p+b is partition bit b.

The partition abstract has its 513 column pins on the north edge in the same
order and 73 pins on the south edge, all on M5. ``clk`` is at x = 28.524 um.
The operation bus lies to its west, from ``op_valid`` at x = 0.924 um to
``rst_n``, and the BIST status and test pins to its east, from ``op_bist`` to
``scan_out[8]`` at x = 56.124 um. The order of each group is that of the
partition's floorplan script.

Power and bumps
===============

The block has one supply, VDD, and its ground VSS. Their pins are the M9
straps of the top's mesh, 1.6 um wide and running over the full height, VSS
at x = 1.54 + 6k um (90 straps) and VDD at x = 4.54 + 6k um (89 straps). The
supply is 0.63 V, 0.70 V and 0.77 V at the SS, TT and FF corners of the timing
models.

The chip's bumps are expected on a 50 um grid from (25, 25) um, in columns
i = 0 to 10 and rows j = 0 to 2, with VDD where i + j is even and VSS where it
is odd. That gives 17 VDD and 16 VSS bumps over the block. Each 16 um pad must
reach the M9 straps under it, since the IR analysis feeds the grid at points
every 4 um along those straps. With these sources the sign-off's static drop
on VDD was 0.881% in the top and 0.210% in the partition at the workload's
power, in build K of release 1.0.2 (run ``rebuild_103``). The chip's drop up to
the bumps comes on top of these figures.

Clocks
======

``clk`` runs at 900 MHz (1.111 ns) and carries the 10 ns shift clock in scan
shift. ``axi_clk`` is ``clk`` divided by two on the chip, and each of its
edges must coincide with a ``clk`` edge, because paths between the two domains
are timed as synchronous. The block's SDC gives ``axi_clk`` a source latency of
30 ps minimum and 120 ps maximum, and the chip must keep the rising edge of
``axi_clk`` at its pin 30 to 120 ps after the rising edge of ``clk`` at its pin,
at all corners. ``tck`` runs at up to 50 MHz and is asynchronous to both.
While ``test_mode`` is 1 the ``axi_clk`` pin is not used.

The clock insertion delay from each clock pin to the registers of both
levels, as the flat timing check measured it on the routed databases in mode
``func`` (``make flat-timing`` in build K of release 1.0.2, run ``rebuild_103``),
is given in the following table as minimum, mean and maximum over the
registers. The TT corner is not part of that check.

===========  =======================  =======================
Clock        SS (ps)                  FF (ps)
===========  =======================  =======================
``clk``      442.9 / 482.1 / 502.9    266.7 / 290.1 / 306.2
``axi_clk``  467.1 / 478.1 / 488.4    273.0 / 280.1 / 286.9
``tck``      169.4 / 171.9 / 179.2    110.1 / 112.0 / 115.9
===========  =======================  =======================

On ``clk`` the top's own registers lie at 484.1 to 492.2 ps at SS and 287.7
to 296.0 ps at FF, and the registers inside the partitions at 457.8 to
502.9 ps and 274.9 to 306.2 ps (``make clock-skew``, the same build).

The top's timing models also give ``min_clock_tree_path`` and
``max_clock_tree_path`` for each clock pin. They are the earliest and latest
insertion delay from the pin to any register of either level, including the
partitions' own trees as the partition's models give them, without derates,
port drivers or the source latency of ``axi_clk``, and with ``test_mode``
free, so that ``clk`` also reaches the ``axi_clk`` registers through the test
clock mux. ``write_timing_model`` writes only the top's part of the delay to a
partition's clock pin, so the model session adds the partition's own
insertion. In release 1.0.2's models (build K, run ``top_model``, section
4) the table values of ``clk``'s paths, rise and fall together, lie at 170.62
to 444.81 ps (minimum) and 483.68 to 552.80 ps (maximum) at SS, and at 105.64
to 260.29 ps and 112.45 to 310.23 ps at FF; their spread over the table was
not examined further. A prototype of the session on the final databases of
build E of release 1.0.1 gave ``clk`` a minimum of 424.55 ps and a maximum of
497.68 ps at SS, and 261.10 ps and 308.29 ps at FF, for a rising edge. The
models that release 1.0.1 hands off were written before this change: their
clock tree paths hold only the top's part of the delay to a partition's clock
pin (``clk`` at most 197.4 ps at SS).

The model values lie below the flat figures of the previous table, which
include the port drivers and 5% OCV. A chip clock tree should be balanced to
the flat figures.

Resets
======

The ``clk`` and ``axi_clk`` domains are reset synchronously, so their clocks
must run while ``rst_n`` and ``axi_rst_n`` are low. Each reset must be low at
two consecutive rising edges of its own clock. ``trst_n`` needs a low time of
5 ns and no ``tck``. ``trst_n`` is asynchronous to ``tck``, so ``tms`` must be
held high, or ``tck`` stopped, while it rises. The channel controller
sequences the block as follows.

#. Hold ``rst_n`` and ``axi_rst_n`` low with both clocks running, and hold
   ``trst_n`` low at power-up.
#. Release ``axi_rst_n`` together with the reset of the AXI master. Load the
   microcode store and CTRL over AXI4-Lite, because the store has no reset
   value.
#. Release ``rst_n``. Send the first command no earlier than the 4th rising
   edge of ``clk`` after the release, since commands at the 1st and 2nd edge
   are ignored and one at the 3rd edge may be.
#. Keep commands at least P = 16/LANES cycles apart, which is 4 cycles at
   LANES = 4, and supply each column 4 cycles after its command.

A reset of one domain alone leaves the others running. Commands sent in the 9+P
cycles before ``rst_n`` takes effect may be lost, and a command sampled at the
1st ``clk`` edge after ``rst_n`` falls can be cut off partway. The outcome of
each reset at the ports is given in the Nilgiri-PIM Interface, section 7.

Scan
====

Scan test uses the pins ``test_mode``, ``scan_en``, ``scan_in[8:0]`` and
``scan_out[75:0]`` on the west edge, with ``clk`` as the only test clock.
Shift runs at 10 ns with ``test_mode`` 1 and ``scan_en`` 1, and capture at
1.111 ns with ``test_mode`` 1 and ``scan_en`` 0. ``trst_n`` is held low for
the whole test, because the TAP is not scanned.

Each partition has nine chains and the top four. ``scan_in[k]`` feeds chain k
of all eight partitions, and ``scan_in[0]`` to ``scan_in[3]`` also feed the
top chains. ``scan_out[9p+k]`` carries chain k of partition p and
``scan_out[72+j]`` top chain j. With the same values at their inputs, the eight
partitions give equal responses to one stimulus, so a partition whose response
differs is named by its own pins.

The scan chain description of each level comes with the hand-off views. It
lists every chain with its scan input and output pins, its flip-flops, lockup
latches and length, then every element in shift order with its kind and its
clock branch. The top's description also maps each partition chain to its
top pins. In the hand-off views of build K of release 1.0.2,
a partition chain holds 238 or 239 flip-flops and 3 to 15 lockup latches,
and a top chain 329 to 332 flip-flops and 22 to 41 latches. Every SDFHx1 inverts from SI to QN, so a chain inverts
once for each flip-flop.

Every partition chain ends on a lockup latch that is open while ``clk`` is
low, so its ``scan_out`` pin changes half a period after the rising edge.
``scan_out`` must be strobed only while shifting. The constraints of the
1.111 ns modes therefore check no setup time to ``scan_out``, and the shift
mode times the same paths against its 10 ns period.

MBIST
=====

Memory BIST is run from the TAP with ``rst_n`` released. The steps are as
follows.

#. Stop sending commands. A command still in flight completes before the
   run takes the macros, but commands sent during the run are dropped and
   counted in DROP_COUNT.
#. Shift IR = 1000 (MBIST_CTRL) and write START = 0, then START = 1.
#. After at least 300 ``tck`` cycles, shift IR = 1001 (MBIST_STATUS) and read
   the 34 bits. DONE must be 1 and all FAIL bits 0 for a pass. FAIL bit 4p+m
   names macro m of partition p.
#. Reload the VRF contents that the program needs, since the run leaves every
   entry at +0.

The scan sequences are given in the Nilgiri-PIM TAP Register Map, and the
run itself in the Nilgiri-PIM Memory BIST.

Lane count
==========

The lane count is the parameter ``LANES`` in ``rtl/pim_pkg.sv`` and is 4 or 8.
LANES is set to 4, the value whose partition synthesis count is nearest the
estimate (Nilgiri-PIM Specification, section 1). It sets P, the command spacing
of P cycles and the write data offset of 9+P cycles, and INFO[3:0] reports it.
At LANES = 4 a partition takes one column every 4 cycles, the write data of a WR
command sampled at edge n is sampled at edge n+13, and no multiplicand hazard
occurs at any accepted spacing. The hand-off views are built for one value, and
the parameter is never overridden at an instance.

Timing models
=============

Each level has a Liberty model at each of the three corners in the following
table. Each model was written by ``write_timing_model`` in an OpenROAD session
of its own with only that corner's cell libraries loaded, from the final
database, its SPEF and the ``func`` SDC, with ``test_mode`` and ``scan_en``
left free and no port drivers. The top's model reads the partition's model of
the same corner.

======  ==========  ======  ===========  ======================================
Corner  Cells       VDD     Temperature  Use in sign-off
======  ==========  ======  ===========  ======================================
SS      LVT, SLVT   0.63 V  100 C        setup and hold, with 5% OCV
TT      LVT, SLVT   0.70 V  25 C         clock slew and power
FF      LVT, SLVT   0.77 V  0 C          setup and hold, with 5% OCV
======  ==========  ======  ===========  ======================================

The models are valid at these corners only. ASAP7 has one extraction rule set
(``rcx_patterns.rules``), so one SPEF of each level serves all three corners.
The sign-off command's own SS, TT and FF extractions of the same databases
have the same resistances and capacitances as the hand-off SPEF, which differs
from them only in name escaping (``handoff`` run).

The models hold scalar setup and hold margins at the input pins, clock to
output delays as tables over the output load, and the clock insertion delays.
``write_timing_model`` sets the SDC's derates aside, and the top applies its
own derates to a model's delay arcs but not to its setup and hold checks.
Each level's model session therefore raises every setup and hold margin by
what that level's derates (5%, 10% on the register file) take from the slack
of the worst path from the input to the check's clock edge, found with the
derates on and off in the same session. The partition's margins are raised
by 10.1 to 15.7 ps at FF, 12.2 to 19.5 ps at TT and 16.0 to 26.8 ps at SS
(the partition's model sessions of build K, run ``rebuild_103``). The top's
model reads the partition's raised model and raises its own 8,812 checks by
0.45 to 64.41 ps at FF, 0.57 to 76.95 ps at TT and 0.77 to 103.30 ps at SS
(build K, run ``top_model``, section 4). The largest raises are on
``scan_en``, whose setup paths reach every scan mux, and the smallest, under
1 ps, on the resets, whose bounds ignore the clock latency; on its column,
command, AXI, scan and JTAG inputs the prototype of run ``top_model`` found
6.3 to 25.7 ps at FF and 10.2 to 40.7 ps at SS, and build K's ranges for
those inputs alone were not computed. Neither model's delay arcs
carry OCV, and the chip must apply its own. No port driver was set, because the
clock port's driver would have entered every arc (10 ps at FF in the
``handoff`` run). The source latency that the SDC gives ``axi_clk`` does not
enter the models, since a model written with it at 0 was the same, so the
chip times its own ``axi_clk`` lag against the bound of section 3. The arcs
assume the clocks of ``func``. Scan shift and capture use the same arcs, and
the partitions' ``scan_out`` arcs start at the falling clock edge. The port
budgets that the chip must meet are given in the Nilgiri-PIM Specification,
section 9.1.

The hand-off views of release 1.0.2, at which both levels are signed off,
are views of the final routed databases of its build K (run ``rebuild_103``),
and both levels' models raise their checks as above. Release 1.0.1's top
models were written before the top's session raised its checks, so their
checks carry no OCV.

Register-file view
==================

The kit gives ``fakeregfile_64x64`` a timing view at the typical corner only,
and no layout. The following items rest on that view, and their figures are
estimates.

* Setup and hold of the partition's paths into and out of the 32 macros. The
  typical view is used at SS and FF alike, with 10% derate each way in
  sign-off, and the macro pins need 50 ps of hold at every corner.
* The MBIST run at 900 MHz, whose reads and writes take the same paths.
* Power and IR drop, which count the specification's 1.2 mW per macro in place
  of the view's energy.

No port path of either level passes through a macro, so the interface timing
of the hand-off models does not rest on the view. The macro cells in both GDS
files are empty, and the chip must take the macro's layout from its supplier.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff``, checks that each
file exists, is not empty and names its design, and writes a MANIFEST with each
file's size and source and a SHA256SUMS file. It fails when a view is missing
or empty, and when the partition's views differ from those that the top's
final database was built on. The views are listed in the following table.

==============================  ===================================================
Folder                          Views
==============================  ===================================================
``pim_partition``               GDS, LEF abstract, Liberty at SS, TT and FF,
                                netlist, SPEF, scan chain description
``nilgiri_pim``                 GDS with the partitions merged, LEF abstract,
                                Liberty at SS, TT and FF, netlist, SPEF, scan
                                chain description
``sdc``                         SDC of the modes ``func``, ``shift``, ``capture``
                                and ``mbist`` at both levels, and the shared file
                                of each level
==============================  ===================================================

The SDCs are the project's own files. They read their shared file by its
path from the hand-off folder, so that folder must be the working directory.
They use ``at_mean_arrival`` from the sign-off command's ``sdc.tcl``, which
sets each port budget against the register nearest the mean clock arrival,
and propagate the clocks only when ``::clock_tree_built`` is 1 before they
are read. The eight mode files were read that way with the hand-off
netlists, SPEF and SS models (``handoff`` run). The netlists leave out tap and
fill cells. The BIST description and the TAP register map are the
Nilgiri-PIM Memory BIST and the Nilgiri-PIM TAP Register Map.
