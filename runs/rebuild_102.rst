=============================================================
Builds I and J of 2222945: one command from an empty folder
=============================================================

Release 1.0.1 was built in two folders that began empty and were continued
at later commits from the partition's ECO on (``rebuild_nomirror.rst``).
This record gives two builds of 2222945, I and J, each one command in a
clone of its own whose build folder was empty when it began::

    make signoff NUM_CORES=7 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record && make handoff NUM_CORES=4

Both began at 06:52 UTC on 7 threads, side by side on a machine of 15 cores,
J at a lower priority (``nice 10``). The clones sat beside the locked
limits, so every sign-off run compared them (``lock``). At 10:49, after the
top's ECO, a command meant to stop build J also stopped build I's make
during the top's GDS step. The GDS step's own process ended normally, and
the top's remaining steps of ``make signoff`` were run in build I's folder
from 11:30, one make call each, in the order ``make signoff`` runs them
(section 3). Build I is therefore one command from empty up to the top's
final database only. The partition passed
its sign-off in both. The top's ECO did not route clean (section 2), so
neither build gives a release, and release 1.0.1 stays the signed-off
release.

2222945 differs from release 1.0.1 (b6857dc) in these flow and bench files:

- ``flow/pim_partition/eco.tcl``: the clock tree's non-default rule is taken
  off every routed net before the ECO's detailed route
  (``partition_eco_markers.rst``).
- ``sim/fakeregfile_64x64.sv``, ``tb/pim_vrf_trace_pkg.sv`` and
  ``tb/nilgiri_pim_tb.sv``: the macro model logs reads and the bench counts a
  read outside MBIST as an error unless it falls at edge c-1 or c of a
  command (``mutants.rst``).
- ``flow/nilgiri_pim/abstract.tcl``: the top's timing models raise their
  checks by the derates and give whole clock tree paths (``top_model.rst``).
- ``scripts/net_layers.tcl``, which no make target runs.

No RTL, constraint or floorplan changed.

1 Partition
===========

The stages before the ECO took 68 min in build I, 40 min of them in detailed
routing. The ECO inserted 27 hold buffers, placed 27 cells, took the clock
rule off 173 routed nets, rerouted 53 nets and the 7 signal nets of 2
registers beside them, and its detailed route passed with 122, 7, 5, 1, 1
and 0 violations, with no DRT-1231. It took 410 s. Release 1.0.1's ECO ended
at 493 markers after one DRT-1231.

    SIGNOFF PASS pim_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +22.8 ps, hold +10.0 ps (9.96), power 16.418 mW, cell area 3,038 um2,
22,069 cells at synthesis, wire length 133,879 um (release 1.0.1: +22.6 ps,
+10.0 ps, 16.4185 mW, 3,038.0 um2, 133,901 um). The final database, DEF,
netlist, scan chain description, LEF and the three Liberty models were the
same byte for byte in both builds; the GDS and SPEF differ in their date
fields.

``signoff run --release`` on build I's databases, with build I's record::

    SIGNOFF PASS pim_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Top
=====

The top was built on the partition's views from synthesis on. Every stage
up to the detailed route gave the same database byte for byte in both
builds. The stage reports (mode ``func``, ``scan_en`` free; hold at FF,
setup at SS) read:

=========  =======  ========  ========  ====================================
Stage      Cells    Setup     Hold      Notes
=========  =======  ========  ========  ====================================
cts        13,890   +57.4 ps  +10.0 ps  2,377 hold buffers; -131.0 ps before
grt        13,977   +20.9 ps  +10.0 ps  overflow 0; 86 hold buffers
route      13,977   +118.5    -13.2 ps  0 router markers; 53 min
=========  =======  ========  ========  ====================================

Release 1.0.1's build E put 2,303 hold buffers in at the tree and 219 at
global routing. From global routing to the detailed route, hold at FF fell
from +10.0 to -13.2 ps, worst on the partitions' column inputs
(``u_partition4/col_in_data[137]``). Section 2.2 gives the cause.

The ECO, on extracted parasitics, began at a hold WNS at FF of -13.1 ps in
``func`` (TNS -3,626.9 ps), -14.3 ps in ``shift`` and -19.1 ps in
``capture`` (TNS -9,626.5 ps), and put in 140 buffers for slew and 4,072
hold buffers (2,564, 13 and 1,355 in its three rounds): 4,083 cells
changed and 6,956 nets rerouted. Build E's ECO put in 1,785 buffers.

Its detailed route stopped on DRT-1231 in its first pass, at
``u_ucode.g_word[8].g_byte[1].byte_value[2]$_DFF_P_/SE``, and, started
again in the same session with that register's nets unrouted, in its third
pass at ``u_ucode.g_word[0].g_byte[2].byte_value[7]$_DFF_P_/SI``. Its third
and last attempt, which the script allows, began at 5,440, 3,312 and 3,301
violations, and ended at 2,601 markers, unchanged over its last 61 passes.
The ECO wrote its database with those markers. After it, setup was +31.5 ps
at SS and hold +5.1 ps at FF (``capture``).

Build J did the same, pass for pass, and its ECO database was the same byte
for byte. J was then stopped, to free its threads for section 2.3.

2.1 ECO with the clock rule off
-------------------------------

``partition_eco_markers.rst`` found that the clock tree's non-default rule
causes the partition's ECO markers and its DRT-1231. The same change was
tried on the top's ECO, outside make: a clone of 2222945 with the rule taken
off every routed net before the ECO's route (276 nets), on a copy of build
I's folder, 4 threads. Its route stopped on DRT-1231 at the same pin in its
first attempt, and its second attempt ended at 1,276 markers, unchanged
over its last 62 passes: 644 shorts (278 on M4, 268 on M2), 358 spacing,
181 end-of-line keep-out and 93 others. 1,191 of them lie below y = 40 um,
in the south strip of the top's own logic, where the ECO put its hold
buffers for the partitions' column inputs; 46 shorts lie within 5 um of
the die's edge, among them the west edge's scan pins. After that ECO, setup
was +32.6 ps at SS and hold +4.9 ps at FF (``capture``). The rule is
therefore not the cause at the top, and the change was not kept.

2.2 Cause of the hold drop
--------------------------

``flow/nilgiri_pim/corner_report.tcl``, run by hand on build I's routed
database (a stage that make reports only at the tree, global routing and
the ECO), gave the partitions' clock pins at FF in ``func`` as minimum,
mean and maximum:

=========  ===================
Stage      Partition clk pins
=========  ===================
cts        135.0 / 135.4 / 135.6
grt        138.6 / 139.4 / 140.3
route      139.8 / 146.7 / 156.2
=========  ===================

A session of one corner with the SDC's derates gave each pin's late
arrival: partitions 0 to 3 came 0.1 to 4.2 ps later at the route than at
global routing, and partitions 4 to 7 9.0 to 16.6 ps later. On the path to
``u_partition4/clk`` the trunk stages ``clkbuf_trunk_8`` and
``clkbuf_trunk_9`` grew by 9.1 and 9.8 ps. In the routed SPEF,
``clknet_trunk_8`` has 33.2 fF against 24.5 fF at global routing, of which
23.1 fF is coupling: 7.8 fF to ``net4291``, a signal net that runs 131 um on
M6 beside it, and 3.5 fF to ``op_waddr[4]``. ``clknet_trunk_1``, its mirror
on the west half, has 26.7 fF with 0.7 fF to signal nets. The trunk nets,
which ``flow/nilgiri_pim/cts.tcl`` builds by hand, carry no non-default
rule; the tree builder's nets carry a rule of double spacing. The trunk lay on
M5 and M6 but for its pin access (``scripts/net_layers.tcl``:
``clknet_trunk_0`` M6 268.5 um, M5 2.8, M4 1.1, M3 0.7), so the M4 detour of
``top_trunk_route.rst`` did not recur.

2.3 Trial of a spacing rule on the trunk
----------------------------------------

``flow/nilgiri_pim/global_route.tcl`` now gives the 15 trunk nets a rule of
their own before global routing: minimum width, and four times the minimum
spacing on M5 and M6 (twice on the other layers). It was run outside make's
release build: a clone of 2222945 with the change, on a copy of build I's
folder, from global routing on, 8 threads.

=========================  ======================  ======================
Figure                     Build I                 With the trunk rule
=========================  ======================  ======================
grt: overflow, hold bufs   0, 86                   0, 34
grt: setup SS / hold FF    +20.9 / +10.0 ps        +29.4 / +10.0 ps
route: markers, time       0, 53 min (7 threads)   0, 47 min (8 threads)
route: setup SS / hold FF  +118.5 / -13.2 ps       +65.3 / -7.0 ps
partition clk pins, FF     148.0 to 165.1 ps       130.9 to 133.6 ps
``clknet_trunk_8``         33.2 fF, 23.1 coupled   17.6 fF, 0.7 coupled
``clknet_trunk_1``         26.7 fF, 12.1 coupled   17.4 fF, 0.3 coupled
=========================  ======================  ======================

The clock pins are the late arrivals of one-corner sessions with the SDC's
derates, at the route; at global routing they were 146.4 to 147.8 ps in
the trial and 146.7 to 148.6 ps in build I. With the rule the trunk's nets
lost most of their coupling, also to each other, and the eight pins came
within 2.7 ps. One-corner sessions of the trial's route at FF found hold
below 0 on two ``u_ucode`` scan inputs in ``func`` (-6.5 and -2.1 ps; the
next +10.8 ps) and on seven ``u_sequencer`` registers in ``capture`` (-16.3
to -0.4 ps), against 1,811 and more endpoints below the ECO's 10 ps margin in
build I. The rule is kept (1542fae). The trial's ECO put in 128 hold buffers (278 cells changed, 454 nets
rerouted). Its route stopped on DRT-1231 in its first attempt, again on a
``u_ucode`` scan enable (``u_ucode.g_word[30].g_byte[2].byte_value[3]$_DFF_P_/SE``),
and its second attempt had not ended when this record was written. No build from an empty folder has run
with the rule.

3 Top sign-off and own steps
============================

Build I's top steps after the GDS, each run as ``make STEP NUM_CORES=7
SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` in build I's folder, read:

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
``nilgiri-final``                      passed (its stages were already built)
scan shift, top                        76 chains, 18,485 flip-flops, 830 lockup
                                       latches, 0 mismatches; swapped
                                       description fails with 404 mismatches
MBIST from the TAP, final netlists     all 32 macros pass in 689 cycles; faults
                                       named in u_partition5.u_slice2 and
                                       u_partition1.u_slice0 alone
flat timing                            FAIL: setup -0.1 ps in ``func`` and
                                       ``mbist``, -10.6 ps in ``capture`` (SS);
                                       hold +6.4 ps (``shift``, FF)
clock skew                             72.3 ps at SS; 52.2 ps at FF on ``clk``,
                                       64.5 ps with ``axi_clk``
targets                                pass: partition utilization 54.10%,
                                       channels 10.37 um, SLVT 24.05% and
                                       5.88% (1,062 of 18,049 top cells), port
                                       register insertion -32.9 ps (SS) and
                                       -27.2 ps (FF) on ``clk``
four-state run, coverage               pass at both levels
sign-off of the top, stacked IR        running when this record was written:
                                       25 checks had passed, among them
                                       ``slack``, ``routing``, ``lvs``, ``ir``
                                       and ``gatesim``; ``drc`` and
                                       ``mutants`` had not ended, and the
                                       stacked IR step had not begun
=====================================  ==========================================


4 Not run or open
=================

* The top's sign-off at 2222945 (section 3 gives what it read). The
  release it was meant for, 1.0.2, was not made; release 1.0.1 stays the
  signed-off state.
* ``make handoff`` did not run, since it follows ``make signoff``, so the
  top's changed timing models (``top_model.rst``) have not been written on a
  final database.
* The cause of the top ECO's DRT-1231 stops on ``u_ucode`` register pins is
  not found; they came with the clock rule on and off, and with 128 as with
  4,072 hold buffers.
* The sign-off's ``routing`` check passed on build I's top while the
  router's own report held 2,601 markers; what that check measures was not
  read further, and ``drc`` had not ended.
* The own steps that ``make signoff`` runs after the top's flow (scan shift,
  MBIST from the TAP, flat timing, skew, targets, four-state run, coverage,
  stacked IR) ran on a top that did not route clean; section 3 gives their
  results as read, and none of them stands for a release.
