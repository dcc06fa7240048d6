================
Nilgiri-PIM runs
================

Every run that decided something is listed below, newest last. Slack is at
the SS corner in ``func`` with ideal clocks, 5% derate and 30 ps of setup
uncertainty unless the record says otherwise. Overflow and DRC stay empty
until global and detailed routing are run.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 18 9 7 8 9 6 18

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `lanes_choice`_ (8 lanes)
     - before 1df5ab9
     - partition
     - synthesis
     -
     -
     -
     -
     -
     - 34,465 cells
   * - `lanes_choice`_ (4 lanes)
     - before 1df5ab9
     - partition
     - synthesis
     -
     -
     -
     -
     -
     - 22,073 cells
   * - `partition_place`_ (8 lanes)
     - before 1df5ab9
     - partition
     - placement
     - +15.1
     - 0
     - +9.5
     - not run
     - not run
     - core 63.9 x 153.9 um, 53.0%
   * - `partition_place`_ (4 lanes)
     - fa80238
     - partition
     - placement
     - +51.8
     - 0
     - +9.5
     - not run
     - not run
     - core 55.9 x 126.4 um, 53.2%
   * - `top_place`_
     - fa80238
     - top
     - placement
     - +275.8
     - 0
     - not read
     - not run
     - not run
     - die 537.4 x 157.5 um, 11,034 own cells
   * - `supply_check`_
     - fa80238
     - partition
     - placement check
     -
     -
     -
     -
     -
     - 2,252 supply pins open, fixed
   * - `ir_floorplan`_
     - fa80238
     - both
     - grid estimate
     -
     -
     -
     -
     -
     - top 0.29%, partition 1.27%

   * - `mutants`_
     - 5745cfb
     - both
     - function
     -
     -
     -
     -
     -
     - 28/30 and 30/30 caught

   * - `partition_grid`_
     - this stop, after 2b65e67
     - partition
     - grid estimate
     - +61.7
     - 0
     - +9.5
     -
     -
     - 0.218% / 0.184% (held activity)

   * - `partition_route`_
     - 2b65e67 scripts
     - partition
     - routed, GDS
     - -251.8 (+24.5 without scan_out)
     - -1,853
     - +6.8
     - 0
     - 0
     - 3,050 um2 cells

   * - `partition_final`_
     - bd67692
     - partition
     - routed, ECO, GDS, full sign-off (PASS)
     - +26.4
     - 0
     - +10.0
     - 0
     - 0
     - 3,060 um2 cells, 57.2%

   * - `partition_tree`_
     - 31fef9d
     - partition
     - routed, ECO, GDS, sign-off slack, clocks and electrical (PASS)
     - +41.9
     - 0
     - +10.0
     - 0
     - 0
     - 3,023 um2 cells, 56.6%

   * - `top_final`_ (before ECO)
     - 12c2e49
     - top
     - routed, GDS, full sign-off (FAIL)
     - -220.7 (capture)
     - -3,737
     - -12.2
     - 0
     - 0
     - 12,867 own cells, 71.5%

   * - `top_final`_ (after ECO)
     - 12c2e49 and the report fix
     - top
     - ECO, GDS, full sign-off (FAIL, 25 passed)
     - -26.7 (capture)
     - -228.7
     - -5.9
     - 0
     - 0
     - 13,344 own cells, 71.6%

   * - `handoff`_
     - 465f5f9
     - both
     - hand-off views from the final databases
     - +26.4 (partition), -24.7 (top capture), SS, read from the hand-off SDCs
     -
     - +17.9, +18.2 (SS)
     -
     -
     - 26 views
   * - `flat_timing`_
     - c8d5007
     - both, flat
     - flat sessions on the ECO's final databases (FAIL)
     - -26.7 (capture)
     - -233.3
     - -6.0
     -
     -
     -
   * - `top_clock_eco`_ (clock tree)
     - 04a171a
     - top
     - clock tree, global route
     - -128.5 (capture), +101.9 (func)
     - -2,778
     - -11.4 (capture)
     - 0
     - not run
     - 12,689 own cells, 71.5%

   * - `top_clock_eco`_ (ECO)
     - 0259467
     - top
     - ECO on the last routed database, no detailed route
     - -76.8 (capture), +58.9 (func)
     - -337.5
     - +10.0
     -
     - not run
     - +341 buffers

   * - `outline_resize`_
     - ef70cbf
     - both
     - placement (CI flow)
     - +54.7 (partition)
     - 0
     - +8.7
     - not run
     - not run
     - partition core 55.9 x 132.8 um, 50.7%; top die 537.4 x 164.0 um

   * - `clean_rebuild`_ (partition)
     - 32e5055
     - partition
     - make signoff from a clean checkout, SIGNOFF PASS
     - +26.4
     - 0
     - +10.0
     - 0
     - 0
     - 24,283 cells, 57.16%
   * - `clean_rebuild`_ (top)
     - 32e5055
     - top
     - make signoff from a clean checkout, SIGNOFF FAIL (hold, slew, port skew)
     - +22.6 (capture)
     - 0
     - -3.3
     - 0
     - 0
     - 13,345 own cells, 71.58%
   * - `top_trunk_route`_
     - 24cf35e
     - top
     - routed, ECO, GDS, sign-off slack, clocks and electrical (FAIL on five stale pending rows only)
     - +39.8 (capture), +46.5 (func)
     - 0
     - +6.7 (capture FF)
     - 0
     - 0
     - 13,673 own cells, 71.7%
   * - `view_derates`_
     - d46e732
     - partition views, top of 24cf35e
     - sign-off slack group with views that carry the derates in their checks
     - +23.0 (capture)
     - 0
     - -3.6 (capture FF)
     -
     -
     -
   * - `rebuild_d46e732`_ (partition)
     - d46e732
     - partition
     - clean rebuild to GDS, SIGNOFF PASS (27; 29 with --release)
     - +26.1
     - 0
     - +7.6
     - 0
     - 0
     - 23,912 cells, 54.05%
   * - `rebuild_d46e732`_ (top)
     - d46e732, ECO of 68acbfe
     - top
     - routed, ECO, GDS, sign-off: every item passes, FAIL on four stale pending rows
     - +45.9 (capture)
     - 0
     - +6.6 (shift FF)
     - 0
     - 724 router markers, sign-off drc 0
     - 16,463 own cells, 72.4%
   * - `eco_router_markers`_
     - databases of the rebuild of d46e732
     - top
     - ECO database routed again with the tree's non-default rules off
     -
     -
     -
     -
     - 0 (724 with the rules)
     - unchanged
   * - `rebuild_ac9b31e`_ (partition)
     - ac9b31e, one make signoff
     - partition
     - synthesis to GDS, views, sign-off: SIGNOFF PASS (28; 29 with --release)
     - +26.1
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 23,912 cells, 54.05%
   * - `rebuild_ac9b31e`_ (top)
     - ac9b31e, one make signoff
     - top
     - synthesis to GDS, sign-off: SIGNOFF PASS (29; 30 with --release); every own check passes
     - +46.5 (capture)
     - 0
     - +9.7 (shift FF)
     - 0
     - 717 router markers (tree spacing rule), sign-off drc 0
     - 18,190 own cells, 72.58%
   * - `mirroring_determinism`_
     - placed top of the rebuild of ac9b31e
     - top
     - clock tree stage four times: two results with optimize_mirroring, one without
     -
     -
     -
     -
     -
     - 3,227 hold buffers in each
   * - `rebuild_nomirror`_ (080dcd7)
     - 080dcd7, builds E and F from empty folders
     - partition
     - ECO: detailed route stopped on DRT-1231 in both
     -
     -
     -
     - 0
     -
     - stages up to the route equal in both
   * - `rebuild_nomirror`_ (5ac2f7b)
     - 5ac2f7b, same folders
     - partition
     - ECO route started again in the session; stopped before the top's route
     -
     -
     -
     -
     - 495 router markers, one short
     -
   * - `rebuild_nomirror`_ (partition)
     - fe5dd35, same folders
     - partition
     - ECO to GDS, views, sign-off: SIGNOFF PASS (28; 29 with --release), equal in both builds
     - +22.6
     - 0
     - +10.0 (FF)
     - 0
     - 493 router markers, sign-off drc, lvs and routing pass
     - 23,960 cells, 54.1%
   * - `rebuild_nomirror`_ (top)
     - fe5dd35, same folders
     - top
     - synthesis to GDS, sign-off: SIGNOFF PASS (29; 30 with --release), equal in both builds; every own check passes
     - +30.3 (capture)
     - 0
     - +9.7 (capture FF)
     - 0
     - 0 router markers, sign-off drc 0
     - 15,818 own cells, 72.38%

   * - `partition_eco_markers`_
     - routed partition of build E (b6857dc)
     - partition
     - second route with nothing changed; ECO with the clock rule off
     -
     -
     -
     -
     - 486 with the rule, 0 without; ECO 0 markers, no DRT-1231
     -
   * - `top_model`_
     - final databases of build E (b6857dc)
     - top
     - timing models with raised checks and whole clock tree paths, outside make
     -
     -
     -
     -
     -
     - ``clk`` tree paths 424.55 / 497.68 ps at SS
   * - `rebuild_102`_ (partition)
     - 2222945, builds I and J, one make signoff each from empty
     - partition
     - synthesis to GDS, views, sign-off: SIGNOFF PASS (28; 29 with --release), equal in both builds
     - +22.8
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers, no DRT-1231
     - 23,960 cells, 3,038 um2
   * - `rebuild_102`_ (top)
     - 2222945, same builds
     - top
     - routed (hold -13.2 ps at FF), ECO with 4,072 hold buffers, two DRT-1231 stops
     - +31.5 (capture) after ECO
     - 0
     - +5.1 (capture FF) after ECO
     - 0
     - 2,601 router markers after ECO
     - 13,977 own cells before ECO
   * - `rebuild_102`_ (clock rule off)
     - routed top of build I, clone of 2222945 with a changed ECO
     - top
     - ECO with the clock rule off every routed net
     - +32.6 (capture)
     - 0
     - +4.9 (capture FF)
     - 0
     - 1,276 router markers, 1,191 in the south strip
     - not kept
   * - `rebuild_102`_ (trunk rule)
     - routed top of build I from global routing, clone of 2222945 with the trunk rule
     - top
     - global and detailed route with a spacing rule on the partition trunk
     - +65.3 at route
     - 0
     - -7.0 (func FF) at route
     - 0
     - 0 router markers
     - partition clock pins within 2.7 ps at FF

   * - `rebuild_103`_ (ECO trials)
     - trunk-rule trial's routed top, eco.tcl of a57249e (A) and c9d0554 (B)
     - top
     - ECO with incremental route: DRT-1231 in pass 2, nets within 3 um rerouted
     - +57.0 (B, func)
     - 0
     - -3.1 (B, capture FF)
     -
     - A 731 markers (708 clock-rule), B 27 (9 shorts)
     - not kept
   * - `rebuild_103`_ (partition)
     - build K, a57249e, from empty
     - partition
     - synthesis to GDS, views, sign-off: SIGNOFF PASS (28; 29 with --release)
     - +22.8
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers
     - 23,960 cells, 3,038 um2
   * - `rebuild_103`_ (top)
     - build K, stages to the route at a57249e, ECO on at fc495a5
     - top
     - ECO with every wire rerouted from the guides, GDS, sign-off: SIGNOFF PASS (29)
     - +38.4 (capture)
     - 0
     - +6.4 (FF)
     - 0
     - 0 router markers, sign-off drc 0
     - 14,192 own cells, 72.24%
   * - `rebuild_0d749a2`_ (build M)
     - 0d749a2, one command from an empty folder
     - partition and top
     - ``make signoff`` every step passed (28 and 29 checks), ``--release`` PASS (29 and 30), hand-off
     - +22.8 / +38.4 (capture)
     - 0
     - +10.0 / +6.4 (FF)
     - 0
     - 0 router markers, sign-off drc 0
     - record equal to build K's byte for byte

   * - `seeded_faults`_
     - after fd8b862
     - top bench
     - design and bench on copies with one RTL line changed
     -
     -
     -
     -
     -
     - TAP tdo reset value caught in 12 of 12 runs; tdo outside the shift states passes 12 of 12

   * - `rebuild_4030dd1`_ (build N)
     - 4030dd1, from an empty folder
     - partition and top
     - partition SIGNOFF PASS (28); top stopped in its ECO
     - +22.8 (partition)
     - 0
     - +10.0 (partition, FF)
     - 0
     - 0 router markers after route at both levels
     - gatesim with the TAP reset check: partition 24 of 24, top synthesized netlist 12 of 12

.. _lanes_choice: lanes_choice.rst
.. _top_clock_eco: top_clock_eco.rst
.. _top_trunk_route: top_trunk_route.rst
.. _partition_route: partition_route.rst
.. _partition_final: partition_final.rst
.. _partition_tree: partition_tree.rst
.. _top_final: top_final.rst
.. _partition_grid: partition_grid.rst
.. _mutants: mutants.rst
.. _partition_place: partition_place.rst
.. _top_place: top_place.rst
.. _supply_check: supply_check.rst
.. _ir_floorplan: ir_floorplan.rst
.. _handoff: handoff.rst
.. _flat_timing: flat_timing.rst
.. _outline_resize: outline_resize.rst
.. _clean_rebuild: clean_rebuild.rst
.. _view_derates: view_derates.rst
.. _rebuild_d46e732: rebuild_d46e732.rst
.. _eco_router_markers: eco_router_markers.rst
.. _rebuild_ac9b31e: rebuild_ac9b31e.rst
.. _mirroring_determinism: mirroring_determinism.rst
.. _rebuild_nomirror: rebuild_nomirror.rst
.. _partition_eco_markers: partition_eco_markers.rst
.. _top_model: top_model.rst
.. _rebuild_102: rebuild_102.rst
.. _rebuild_103: rebuild_103.rst
.. _rebuild_0d749a2: rebuild_0d749a2.rst
.. _seeded_faults: seeded_faults.rst
.. _rebuild_4030dd1: rebuild_4030dd1.rst
