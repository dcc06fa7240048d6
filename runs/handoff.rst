===================
Hand-off views
===================

``make handoff NUM_CORES=2 SCAN_JOBS=2`` was run on the databases of the
``partition_final`` run and of the ``top_final`` run after its ECO, first on
the working tree that became 465f5f9 and then at 465f5f9 itself. No back-end
stage was run again. The second run took 13 s, since every view was up to
date.

1 Why make ran synthesis
========================

The partition's synthesis hash had changed, because 39f6384 put the lane's
loop assertion under ``ifndef SYNTHESIS``. Synthesis was run once in a
scratch folder and compared before make was allowed to run it::

    1_synth.odb  bc5e516e...b444  scratch and build folder, byte for byte equal
    1_synth.v    1,024 lines differ, all (* src = "rtl/pim_lane.sv:194.3" *) for :182.3

The database that every later hash covers was unchanged, so make ran
synthesis (61 s) and no later stage. The new ``1_synth.v`` differs from the
old one only in those source line attributes.

2 Views and checks
==================

The run wrote 26 views. Its manifest reads::

    # MANIFEST written by scripts/handoff_manifest.py, commit 465f5f9
    pim_partition/pim_partition.gds                 44816192  build/pim_partition/final/final.def of final.odb, ...
    pim_partition/pim_partition.lef                    97682  build/pim_partition/final/final.odb, abstract
    pim_partition/pim_partition_slow.lib              478011  ... SS 0.63 V 100 C
    pim_partition/pim_partition_typical.lib           476658  ... TT 0.70 V 25 C
    pim_partition/pim_partition_fast.lib              476290  ... FF 0.77 V 0 C
    pim_partition/pim_partition.v                    5698703  build/pim_partition/final/final.odb, without taps and fill
    pim_partition/pim_partition.spef                43170444  ... rcx_patterns.rules, the kit's one rule set, for SS, TT and FF
    pim_partition/pim_partition_scan_chains.txt       204118  build/pim_partition/final/final.v, traced
    nilgiri_pim/nilgiri_pim.gds                    119462458  build/nilgiri_pim/final/final.def of final.odb, ...
    nilgiri_pim/nilgiri_pim.lef                       737629  build/nilgiri_pim/final/final.odb, abstract
    nilgiri_pim/nilgiri_pim_slow.lib                 3676004  ... SS 0.63 V 100 C
    nilgiri_pim/nilgiri_pim_typical.lib              3669068  ... TT 0.70 V 25 C
    nilgiri_pim/nilgiri_pim_fast.lib                 3666676  ... FF 0.77 V 0 C
    nilgiri_pim/nilgiri_pim.v                        1566297  build/nilgiri_pim/final/final.odb, without taps and fill
    nilgiri_pim/nilgiri_pim.spef                    36006783  ... rcx_patterns.rules, the kit's one rule set, for SS, TT and FF
    nilgiri_pim/nilgiri_pim_scan_chains.txt           145853  ... final.v of both levels, traced
    sdc/...                                     437 to 3140   ten SDC files of both levels

The partition's LEF and its SS and FF models matched the hashes that the
top's scan and final stages recorded, so the top was built on the handed-off
views. The partition's views were not written again: their hash matched the
final database, SPEF, script and SDCs. The top's three models were written in
sessions of their own, 24 to 31 s each.

Each of the project's new checks was seen to fail once::

    handoff: an empty view fails the check, as it must                       (in every run)
    scan: the traced chains differ from build/scan/pim_partition/scan_chains_swapped.txt
    handoff: ...pim_partition_scan_chains.txt: chain 0 lists 251 elements, its summary 252

The top's scan shift simulation passed on the final netlists (76 chains,
18,474 flip-flops, 828 lockup latches) and failed on the swapped description
with 404 mismatches, as it must.

3 Findings
==========

* Extraction corners. ASAP7 has one rule set, ``rcx_patterns.rules`` with
  one model. The sign-off runs of ``partition_final`` and ``top_final`` wrote
  SS, TT and FF SPEFs that are equal byte for byte, and from ``*PORTS`` on they
  equal the hand-off SPEF. The header and the escaping of names differ.
* Port drivers. A fast partition model written in a scratch session with the
  SDC's drivers kept moved every clock-to-output arc by up to 10.1 ps, every
  hold margin up by 4.4 to 8.2 ps and every setup margin down by 4.0 to
  7.8 ps. The hand-off models have no drivers.
* ``axi_clk`` source latency. A top SS model written with the source latency
  set to 0 had the same 6,625 arcs and values, so the models do not carry it.
* Clock insertion. The top models give ``max_clock_tree_path`` for a rising
  ``clk`` of 571, 416 and 325 ps at SS, TT and FF, and 523, 382 and 300 ps for
  ``axi_clk``. The minimum for ``clk`` is 196 ps at SS but 236 ps at FF,
  and its spread at SS (375 ps) is wider than the register skew of the
  ``top_final`` run. It has not been traced.
* TAP position. The specification places the TAP at the west end of the
  control strip, but the placer put ``u_tap`` between x = 226 and 274 um,
  near the centre, about 250 um from its pins. Its JTAG paths met timing in
  the ``top_final`` sign-off.
* Stand-alone SDCs. Each of the eight SDCs was read in OpenSTA from the
  hand-off folder with the hand-off netlist, SPEF and SS models, with
  ``::clock_tree_built`` set. All eight read without an error. Setup and hold
  slack at SS are given in the following table.

=============  =======  ==============  =============
Level          Mode     Setup WNS (ps)  Hold WNS (ps)
=============  =======  ==============  =============
partition      func     +26.4           +17.9
partition      shift    +4,153.9        +34.0
top            func     +60.9           +18.2
top            shift    +269.9          +31.7
top            capture  -24.7           +32.1
=============  =======  ==============  =============

The partition's func setup equals its sign-off figure. The top's capture
setup (-24.7 ps, sign-off -26.7 ps) is the open capture miss of the
``top_final`` run. The partition's capture and mbist modes gave its func
figures, and so did the top's mbist mode.

4 Not run
=========

* The views were not run through the sign-off command, and the SDC sessions
  above used the SS corner only.
* The partition's own scan shift simulation was not run again. The top's
  simulation shifts all 72 partition chains through the same netlist.
* The GDS files are copies of those the ``partition_final`` and
  ``top_final`` runs checked, and were not checked again. Their
  register-file cells are empty.
