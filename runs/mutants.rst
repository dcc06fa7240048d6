=====================
Mutants and survivors
=====================

``make mutants`` runs signoff's mutation check at both levels with the
top-level testbench. The first run passed its bars but left survivors, and
each was answered with a better test or a stated reason.

==========  ===================  ===================
Level       First run            After the new tests
==========  ===================  ===================
partition   27 of 30, 17 of 20   28 of 30, 19 of 20
top         28 of 30, 20 of 20   30 of 30, 20 of 20
==========  ===================  ===================

Caught after the new tests:

- ``pim_scalar_regs.sv:27``, the scalar registers not cleared by ``rst_n``.
  The forward case now loads nonzero scalars, the bench resets, and the
  spacing case uses scalars as multiplicand and addend before any new LDS.
- ``pim_partition_control.sv:265`` and ``:269``, an extra part issued after a
  command. It made macro writes with an empty mask, which the bench now
  counts as errors.
- ``pim_leading_zeros.sv:31`` in one lane of partition 2. The ops case now
  gives every value position of every partition every normalization shift
  from 0 to 34.
- ``pim_fp16_multiply.sv:53``, infinity as a multiplicand not recognized in
  one lane. The special case sweeps all 32 special values through every
  position as column value, VRF multiplicand and VRF addend.

Gate-level simulation was not run with the new empty-mask check when these
tests were written. It ran later as part of every full sign-off, and passed
in build E of release 1.0.1 (``rebuild_nomirror.rst``).

Release 1.0.1 survivors
=======================

The release build (b6857dc) left three partition survivors. The macro model
now logs every read in the same package as its writes, and the testbench
counts a macro read outside MBIST as an error unless it falls at edge c-1 or
c of a command at the pins. Both edges are allowed for every command, taken
or not, so the check does not rest on the sequencer model. The specification
states the rule beside the one on empty write masks.

The draw is the release's at both levels. The following table compares the
release's runs with those of the read check.

==========  ===================  ===================
Level       Release 1.0.1        With the read check
==========  ===================  ===================
partition   28 of 30, 19 of 20   28 of 30, 20 of 20
top         30 of 30, 20 of 20   30 of 30, 20 of 20
==========  ===================  ===================

Mutant 109 (``pim_vrf_bank.sv:54``, macro read enable stuck at 1) is now
caught in every partition as soon as reset ends, before the first command.
Its own repeat command gives:

.. code-block:: text

   ERROR at clk edge 21: VRF read in partition 0 macro 0 at edge 21 (entry 63), with no command at edge 17 or 18
   BENCH FAIL: 32 errors

Two survivors remain:

- Mutant 9 (``pim_clock_gate.sv:12``), the clock inverted into the operand-B
  gate of part 0 in slice 3. Every input of that register comes from a
  rising-edge flip-flop or from the macro's read data, which is valid 218 ps
  after the read edge, so a load at the falling edge takes the same value and
  nothing at the pins or macro pins changes in a zero-delay run. A checker
  bound into the kit's ICGx1 cell, flagging a gated clock that rises with no
  rising edge of ``clk`` or ``axi_clk``, was tried and is not kept, because
  signoff's design check refuses it:
  ``fail bench/inside: 1 places where the bench reaches inside the design:
  tb/pim_gated_clock_check.sv:24 bind ICGx1_ASAP7_75t_L``. Whether static
  timing of such a netlist would fail has not been checked.
- Mutant 1 (``pim_fp16_align_add.sv:60``), the accumulate loop's exponent
  difference. At 4 lanes ``loop_hit`` needs two commands 2 cycles apart,
  which are dropped, so the mutant changes nothing. An ``[[extra_bench]]`` at
  8 lanes cannot reach it either. Signoff simulates each mutant in its own
  elaboration of the design, which has one lane per slice, a bench may not
  override parameters, ``LANES`` lives in the RTL package, and an extra bench
  does not count at a release. ``make bench-alt-lanes`` runs the 8-lane bench
  on a copy without mutants.

Runs
----

Every run used 3 jobs and its own out folder under ``build/signoff``, on the
unchanged RTL of b6857dc. The gate-level runs read the release's synthesized
and final netlists of runE through links.

=====================  ========  =============================================
Out folder             Check     Result
=====================  ========  =============================================
``bench_part_before``  bench     pass, without the read check
``bench_top_before``   bench     pass, without the read check
``bench_part``         bench     pass
``bench_top``          bench     pass
``mut_part``           mutants   28 of 30, 20 of 20
``mut_top``            mutants   30 of 30, 20 of 20
``cov_part``           coverage  pass
``cov_top``            coverage  pass
``gate_part``          gatesim   pass, synthesized and final netlist, 24 of 24
``gate_top``           gatesim   pass, synthesized and final netlist, 24 of 24
=====================  ========  =============================================

``make fourstate`` passes at both levels, and its broken copies still fail.
The bench at 8 lanes (``make alt-lanes-copy``, then the bench of
``bench-alt-lanes`` with 3 jobs) passes with the read check. The twelve runs
of the bench take 3.4 s together at the partition (2.9 s before) and 3.5 s at
the top (3.1 s before), as Verilator's wall times on a loaded machine, against
the limit of 40 s. The MBIST bench on the final netlists and the scan shift
simulation, which also read the macro model, were not run.
