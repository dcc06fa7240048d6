=====================
Partition sign-off
=====================

The partition was rebuilt from synthesis on the denser grid with
``make partition-final`` (NUM_CORES = 8), through scan stitching, clock tree,
global and detailed routing, an ECO stage on the routed database, fill and
GDS. Its views were written from the routed database one corner a session,
and the whole sign-off command was run on the result with ``--record``.
RTL and scripts are those of commit bd67692.

.. image:: partition_final.png

1 Changes from the first routed partition
=========================================

The first routed partition failed slack, clocks and sdc
(``partition_route.rst``). Three changes answered them.

* ``scan_out`` has no setup check in func, capture and mbist. Every chain
  ends on a lockup latch that opens on the falling edge, and the tester
  strobes ``scan_out`` only while shifting, where the same latch-to-port
  path is timed against 10 ns. The reason stands beside the exception.
* Each register-file macro has a clock buffer of its own, fed from the net
  above its nearest leaf, so no register leaf carries a macro.
* The configuration gives budgets to ``scan_in``, ``scan_out``,
  ``test_mode`` and ``scan_en``.

2 Stages
========

The stage figures are given in the following table. Parasitics are
estimated until detailed routing and extracted from then on.

==========  =================  =====  ==========  ========  =====  =========
Stage       SS setup WNS (ps)  TNS    FF hold     Overflow  DRC    Cell area
==========  =================  =====  ==========  ========  =====  =========
clock tree  +19.0              0      +9.6        --        --     3,056 um2
global      +10.9              0      +10.2       0         --     3,058 um2
ECO         +26.4              0      +10.0       --        0      3,060 um2
final       +26.4              0      +10.0       --        0      3,060 um2
==========  =================  =====  ==========  ========  =====  =========

Hold repair after the tree inserted 2,264 buffers, about as many as in the
first routing (2,154). The tree builder balances each clock gate's pin and
not the registers behind it, so root-branch registers still launch into
gated branches clocked up to 60 ps earlier.

3 ECO on the routed database
============================

The first full sign-off run of this rebuild failed two checks::

    FAIL  electrical   17 of 25 items passed
            fail slew/func/SS: 1 pins over; worst scan_out_buffer_8/A 0.3267 ns (at most 0.32)
            fail slew/func/FF: 34 pins over; worst _1374_/B 0.3297 ns (at most 0.32)
    FAIL  gatesim      18 of 24 items passed
            fail final/test=tap: fails from seed1, seed3: BENCH FAIL: 2 errors

Estimates had kept every slew under the limit. After extraction, a BUFx10
driving 95 loads and the lockup latch at the end of chain 8 were up to
10 ps over. The ECO stage (``flow/pim_partition/eco.tcl``) reads the
extracted parasitics, repairs slew with a 10% margin and hold with 10 ps,
removes the wires of every net whose pins changed or moved and routes
again::

    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 18 hold buffers.
    eco: 38 cells placed or moved, 74 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

The routed database of this run had been deleted by an interrupted make
before the ECO ran, so the ECO started from a copy of the filled database
(``6_final.odb``), whose fill it removes first. A clean ``make`` starts it
from ``5_2_route.odb``.

The gate-level failures were in the testbench. ``trst_n`` started low, and
an edge-triggered model of the TAP's asynchronous reset never acted on it
from a random start. The register-file model also failed to match
``fault_macro`` against a netlist's flattened macro path. Both were fixed
in the testbench and the model.

4 Sign-off
==========

The command then passed every check::

    PASS  slack        72 of 72 items passed
    PASS  clocks       20 of 20 items passed
    PASS  electrical   25 of 25 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=13.364 period_ns=1.111 setup_slack_ns=0.026438 hold_slack_ns=0.010039 ...
    SIGNOFF PASS pim_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures are given in the following table.

==============================  ==========================
Figure                          Value
==============================  ==========================
Setup slack, worst mode/corner  +26.4 ps
Hold slack, worst mode/corner   +10.0 ps
Clock latency (mean)            244 ps
Clock skew                      86.7 ps
Port skew                       50.6 ps (limit 55.6)
Clock slew at TT                41.6 ps (limit 60)
Power at the workload           13.36 mW (4.85 mW macros)
Static IR drop                  0.203% (share 0.4%)
Utilisation                     57.2% (target 54%)
Placed cells                    24,283
==============================  ==========================

Utilisation counts cells, taps and macros over the core.

5 Not checked or open
=====================

* Utilisation is 57.2% against the specification's 54%. Placement gave
  53.2%, and the hold buffers and clock tree added the rest.
* The DRC deck ran on 36 of the die's 78 windows, as the command draws
  them, and LVS traced metal and vias to the cells' pins without device
  extraction, since the kit has no LVS deck.
* Paths through the register file rest on its typical-only view, and power
  counts the specification's 1.2 mW per macro, so these figures are
  estimates.
