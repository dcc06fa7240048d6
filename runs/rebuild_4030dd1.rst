=================================================================
Build N: the bench's TAP reset check on the netlists, from empty
=================================================================

Commit ``4030dd1`` adds a bench check that ``tdo`` is 0 as ``trst_n`` rises
(``seeded_faults.rst``). The bench's runs on the RTL passed in CI, but the
gate-level runs of signoff's gatesim check need the synthesized and final
netlists, and no build folder was left on this machine. Build N rebuilt both
levels from an empty folder to run them.

1 Command
=========

A clone of ``4030dd1``, with ``build/`` a link to an empty folder, ran from
21:02 UTC on 2026-12-27::

    make signoff NUM_CORES=7 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record

the command of build M (``rebuild_0d749a2.rst``) without the hand-off. A CI
run of ``4030dd1`` on 4 cores ran beside it from 21:02 to 21:38.

2 Partition
===========

The partition's flow ran from 21:02 to 22:55 (route 5,202 s to 0 markers,
ECO 815 s), its views from 22:55 to 22:58, its scan shift step passed
(22:58 to 23:00), and its ``make signoff`` step ran from 23:00 to 23:26::

    SIGNOFF PASS pim_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``gatesim`` passed 24 of 24 items: each of the twelve bench runs, with the
new check, on the synthesized and on the final partition netlist, from three
random starts and from all ones. The TAP is RTL in these runs, since the
partition's bench is the top-level bench with the partition's netlist in
place. ``--record`` left runs/signoff.csv unchanged (``git diff`` empty), so
the partition's figures are build K's and M's.

3 Top
=====

The top's flow started at 22:58: synthesis 26 s, placement 87 s, clock tree
570 s, global route 181 s, detailed route 5,926 s to 0 markers. Its ECO
started at 00:59 on 2026-12-28.

While the ECO ran, ``signoff run signoff/nilgiri_pim.toml --only gatesim``
ran with an ``--out`` of its own on the top's synthesized netlist, in which
the TAP is gates::

    ERROR gatesim      12 of 13 items passed, 117 s
            error final/build: files.odb: there is no file build/nilgiri_pim/final/final.odb
            pass synth/test=tap: passes from seed1, seed2, seed3, ones

The eleven other runs on the synthesized netlist passed from the same four
starts (the lines are left out above). The error is the final netlist, which did not exist yet; this run is not a
pass of the check.

The ECO's detailed route was at 60% of its first iteration, with 1,915
markers, at 01:57, against 3,271 s for the whole ECO in build M. Build N was
stopped at 02:01 so that the work could land within the session: the top's
ECO, its final netlist and GDS, its steps of ``make signoff`` and its
sign-off did not run. The top's final netlist was therefore not simulated
with the new check. The databases up to the top's detailed route are kept in
the build folder, so a later run restarts at the ECO if that folder remains.

4 Speed
=======

The stages ran slower than build M's on the same thread counts: the
partition's route 1.49 times, its ECO 1.25 times, the top's route 1.73
times. The cause was not looked into.
