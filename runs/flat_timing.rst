============================
Flat timing against sign-off
============================

The flat sessions (``make flat-timing``) read both routed netlists, the
top's SPEF and the partition's SPEF once for each copy, and the top's SDC of
each mode. On the final databases of the top's ECO (12c2e49) they read
capture setup at SS as +27.6 ps where the sign-off reads -26.7 ps on
``s_axi_araddr[3]`` to ``u_axi.s_axi_rdata[13]``, and hold misses at SS
that the sign-off does not have. The sign-off's scripts, effective SDC and
reports of each mode and corner were set beside the flat session item by
item.

1 Differences
=============

The port budgets were the main difference. ``at_mean_arrival`` picks the
register nearest the mean clock arrival. The sign-off reads each partition
as its timing view, so the mean is that of the top's own registers, which is
also how the specification counts the top's budgets. Flat, the mean took in
every partition register and the reference became a partition register,
66 ps earlier at SS::

    flat (before)  -reference_pin u_partition5/u_slice3/gen_output[2].output_part_q[6]$_DFF_P_/CLK   507.7 ps
    sign-off       -reference_pin u_ucode.g_word[7].g_byte[2].byte_value[4]$_DFF_P_/CLK              574.1 ps

Every input then arrived 66 ps early, which gave the AXI path 39.6 ps of
setup slack and took the same from hold on ``scan_in``. The flat session
now holds the partitions' clock inputs at 0 while the SDC is read and
releases them afterwards, and it fails if a reference lies in a partition.
The reference register now equals the sign-off's in all eight modes and
corners.

The sign-off reads the kit's sequential views with the condition
``(ENA) + (!ENA * SE)`` taken off each clock gate's CLK to GCLK fall arc.
With the kit's own views, no clock edge passes a gate whose SE is held at 1,
so in shift 17,244 register clock pins had no arrival and only 2,058 of
19,302 ``clk`` registers were timed. ``scripts/icg_arc_lib.py`` writes the
same copies at run time, and the judge now fails a session with any clock
pin that a clock reaches without an arrival.

The other items compared are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Finding
     - Effect
   * - Libraries
     - RVT views were not read, and the register file came from the kit's
       view instead of the copy without energy.
     - None: neither netlist holds an RVT cell, and the two register-file
       views have the same timing tables. Both are now read as in sign-off.
   * - Parasitics
     - The flow's SPEF of each level equals the sign-off's extraction
       (the partition's differs only in name escapes). All eight copies are
       annotated, and the 92 unannotated drivers have no load.
     - None. The session now fails on a loaded driver without parasitics.
   * - SPEF order
     - The sign-off reads its SPEF again after the SDC. Read again after
       the partitions', the top's SPEF replaces a boundary net's whole wire
       with its own part (``clknet_trunk_3`` fell from 9.539 fF to 0).
     - Flat reads each SPEF once. Every ``set_load`` comes before the first
       arrival is asked for, so nothing is lost.
   * - SDC as read
     - The flat session's ``write_sdc`` equals the sign-off's
       ``effective.sdc`` of capture SS in every line and value: clocks,
       uncertainty (30 and 10 ps), 5% derates, the register file's 10%,
       case analysis, exceptions, drivers and loads.
     - Only the reference pin differed.
   * - Analysis
     - OCV, recovery and removal, and gating checks.
     - Already on by default; now set explicitly.
   * - Test clock mux
     - The capture path through ``u_axi_clock_mux.u_select`` has the same
       delays in both, stage by stage.
     - None.
   * - ``mbist``
     - The partition's own ``mbist`` SDC holds ``op_bist`` and the BIST
       select. The top's does not, flat or in sign-off.
     - Flat ``mbist`` equals ``func``, a superset of the partition's paths.

2 Results
=========

The figures after the change come from the flat sessions of c8d5007 on the
same databases (one thread each, 208 to 251 s a session). The sign-off's
figures are those of the top's run after the ECO, split into the top's own
paths and paths through the partition's timing view. Figures are in ps,
setup over hold.

========  ===========  ============  ============  ==============  ==============
Mode      Corner       Flat before   Flat after    Sign-off, top   Sign-off, view
========  ===========  ============  ============  ==============  ==============
func      SS           27.6 / -14.1  22.7 / 22.4   286.5 / 22.6    56.0 / 32.7
func      FF           206.7 / -3.2  209.5 / -6.0  431.1 / -5.9    221.4 / 9.5
shift     SS           242.9 / 17.3  296.5 / 24.2  664.2 / 32.1    301.5 / 32.7
shift     FF           484.9 / 10.0  489.9 / 10.0  770.2 / 10.0    492.3 / 20.4
capture   SS           27.6 / -9.7   -26.7 / 24.0  -26.7 / 32.1    28.7 / 32.7
capture   FF           205.5 / 2.8   194.0 / 10.0  225.4 / 10.0    205.8 / 20.4
mbist     SS           27.6 / -14.1  22.7 / 22.4   286.5 / 22.6    56.0 / 32.7
mbist     FF           206.7 / -3.2  209.5 / -6.0  431.1 / -5.9    221.4 / 9.5
========  ===========  ============  ============  ==============  ==============

Taken alone, the top's own paths in the flat sessions read exactly the
sign-off's top figures in all eight cases, within 0.2 ps. The failing
endpoints match one for one::

    setup      -26.7  top  top  s_axi_araddr[3] -> u_axi.s_axi_rdata[13]$_DFF_P_/D
    setup      -23.3  top  top  s_axi_araddr[3] -> u_axi.s_axi_rdata[3]$_DFF_P_/D
    ...
    setup       -0.9  top  top  s_axi_araddr[3] -> u_axi.s_axi_rdata[11]$_DFF_P_/D
    flat capture slow setup WNS/TNS ps   -26.7 / -233.3   >= 0  FAIL
        worst setup: s_axi_araddr[3] -> u_axi.s_axi_rdata[13]$_DFF_P_/D, 20 failing endpoints

    hold        -6.0  top  top  scan_in[3] -> u_ucode.g_word[5].g_byte[2].byte_value[7]$_DFF_P_/SI
    flat func fast hold WNS/TNS ps        -6.0 / -12.3    >= 0  FAIL

The sign-off lists the same 19 setup endpoints (-26.7 to -0.9 ps) and the
same five hold endpoints (-5.9 to -1.0 ps).

3 Paths across the partition edge
=================================

Flat timing adds one setup endpoint in capture at SS and two hold endpoints
at FF, all across the partition's edge::

    setup       -4.6  top  u_partition7  scan_in[3] -> u_partition7/u_slice2/gen_lane[0].u_lane/a1_valid$_SDFF_PN0_/SI
    hold        -0.3  top  u_partition4  col_in_data[1091] -> u_partition4/u_slice2/column_q[3]$_DFF_P_/D
    hold        -0.2  top  u_partition4  col_in_data[1090] -> u_partition4/u_slice2/column_q[2]$_DFF_P_/D

Through the timing view the sign-off reads them at +47.8, +9.6 and +9.7 ps.
The view's setup constraints are scalars written with an ideal input slew.
For ``col_in_data[36]`` the view gives -83.5 ps, where the partition timed
alone with the same SDC gives -45.3 ps (147.2 ps to the register, 19.1 ps
setup, 211.6 ps of clock) and the flat session -46.2 ps. A view written
again from the final database gives the same -83.5 ps. ``scan_in[3]`` into
``u_partition7`` also arrives with 170 to 250 ps of slew, and its first hold
buffer takes 54 ps instead of 18.5 ps. The view therefore reads the top's
paths into the partition up to 52 ps better at SS than flat timing (33 ps
on the worst such path in func and capture), and hold about 10 ps better at
FF. These are differences of the view, not of the
flat session, and they stay visible in ``crossing.rpt`` and ``failing.rpt``.

4 Checks on bad input
=====================

``make flat-timing-broken`` copies the SDCs with the shift clock at 1 ns and
must fail on setup::

    flat shift slow setup WNS/TNS ps   -603.5 / -66136.2   >= 0  FAIL
    flat-timing-broken: shift at 1 ns fails on setup, as it must

A shift session with the kit's unedited sequential views failed on the new
clock-pin check, where the old judge passed it::

    flat shift slow clock pins without arrival   17244   0  FAIL

5 Not checked
=============

* The typical corner, which the sign-off also times, has no flat session.
* ``clock-skew`` was judged again on the new sessions (176.3 ps at SS,
  unchanged). ``targets`` was not run again. Its port-register offset still
  counts from the mean of every register, not of the top's own.
* The cause of the view's optimistic setup constraints inside
  ``write_timing_model`` was not traced.
* Paths through the register file rest on its typical-only view, so they
  are estimates.
