=================================================
The top ECO's router markers: cause of the 724
=================================================

The rebuild of d46e732 (``rebuild_d46e732.rst``) left 724 markers in the
report of the top ECO's detailed route (``5_3_eco_drc.rpt``), while the
sign-off's ``drc`` and ``routing`` checks passed on the same layout. This
record gives the cause. It was found on the databases of that rebuild
(``5_2_route.odb`` before the ECO, ``5_3_eco.odb`` after it); no flow file
changed.

1 What the markers name
=======================

The report was read in full. Apart from the supply nets, its markers name
325 nets. Read from ``5_3_eco.odb``, 256 of them are clock nets, 245 of
which carry one of the clock tree's non-default rules (``CTS_NDR_*``,
double spacing), and 69 are signal nets beside them. The markers are
spacing on M1 and M2 between those clock nets and the rails, or a
neighbouring signal net.

The ECO's log shows the count at 724 already in the first route attempt's
third optimisation pass, before DRT-1231 stopped that attempt. The second
attempt, which the ECO makes in the same session after DRT-1231, is
therefore not their cause, as the rebuild's record had supposed.

The wiring of each of the 256 clock nets was compared between the two
databases (the number of entries of each net's wire, read by OpenROAD).
It changed on 178 of them, while their pins and cells stayed the same and
in place: the router ripped them up as neighbours of the ECO's new cells
and routed them again.

2 Route with the rules taken off
================================

``5_3_eco.odb`` was read in a new OpenROAD session on 4 threads, the
non-default rule was taken off every net that had one (276 nets), and
``detailed_route`` ran with the same layers as before::

    read_db 5_3_eco.odb
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
    set_routing_layers -signal M2-M7 -clock M5-M6
    detailed_route -output_drc drc.rpt -drc_report_iter_step 10 -verbose 1

The router read 0 violations after its first pass and changed nothing:
wire length 131,663 um and 143,716 vias before and after. The same route
with the rules kept (the rebuild's record, section 3) started at 410
markers and did not reduce them.

The same was done on the ECO database of the single-command rebuild of
ac9b31e (``rebuild_ac9b31e.rst``), whose report holds 717 markers naming
328 nets besides the supplies (263 clock nets, 250 of them with the rule,
and 65 signal nets). With the rules taken off, the router read 0
violations after its first pass, with wire length (132,529 um) and vias
(151,079) unchanged.

3 Result
========

Every marker is a shortfall of the clock tree's own double-spacing rule on
clock nets that the ECO's router rerouted, and none breaks the kit's rules,
which agrees with the sign-off's ``drc`` on the merged GDS. Those clock
nets keep single spacing in places; the sign-off's extraction includes
their coupling, and its timing and clock checks passed on this layout.

Not done: the ECO still lets the router reroute clock nets, so a later ECO
can leave the same markers. Keeping the tree's nets out of the ECO's route
(or giving their rerouted parts the rule's spacing) is the fix, and it is
not in the release flow. The diagnostic session of section 2 is not part
of ``make``; its script is the one quoted above.
