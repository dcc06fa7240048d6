=============
Seeded faults
=============

``make faults`` (``tests/faults/faults.mk``) copies the project to
``build/faults/NAME``, replaces one line of one RTL file in the copy, and runs
``signoff run signoff/nilgiri_pim.toml --only design,bench`` there. The target
passes only when the copy's sign-off verdict is FAIL and each of the twelve
bench runs ends in ``BENCH FAIL`` and prints the error line the fault is
listed with. It fails when the original line does not read as listed, when
the copy differs from the RTL in more than that line, or when a run logs
``BENCH PASS``. It is part of ``make test``.

TDO reset value
===============

``rtl/pim_tap.sv`` line 187, the value that ``trst_n`` gives ``tdo``:
``tdo <= 1'b0;`` replaced by ``tdo <= 1'b1;``. Before this change the fault
passed all twelve runs, because the bench read ``tdo`` only at the rising
``tck`` edges of Shift-IR and Shift-DR, and after ``trst_n`` rises the first
falling ``tck`` edge in Test-Logic-Reset loads 0.

The bench now requires ``tdo`` at 0 as ``trst_n`` rises after a low level
(Nilgiri-PIM TAP, "Reset values": ``tdo`` is 0 while ``trst_n`` is low). Every
run releases ``trst_n`` at power-up, and the tap run again after a pulse with
``tck`` stopped in Shift-DR. On the fault the tap run reads:

.. code-block:: text

   ERROR at clk edge 6: TAP: tdo 1 at the end of a trst_n low level, expected 0
   ERROR at clk edge 9323: TAP: tdo 1 at the end of a trst_n low level, expected 0
   BENCH FAIL: 2 errors

The other eleven runs fail on the first line alone. On the unchanged RTL all
twelve runs pass with the new check (``make function``).

The target was seen to fail on three bad inputs, each from a make file of
its own that was not kept: a changed comment line (the copy's bench passed,
so the verdict was not FAIL), the fault with an error text that the bench
never prints (no run log held it), and an original line that does not match
the file (line 186 instead of 187).

Signoff's gatesim check ran the bench with the new check in build N
(``rebuild_4030dd1.rst``): it passed on the partition's synthesized and final
netlists and on the top's synthesized netlist, each run from three random
starts and from all ones. The top's final netlist was not simulated with it:
build N was stopped during the top's ECO.

Probe that survives
===================

The same copy-and-run, with line 193 replaced (``tdo <= 1'b0;`` by
``tdo <= 1'b1;``, the value outside Shift-IR and Shift-DR), passed all twelve
runs. The Nilgiri-PIM Interface, section 6, states that TDO is 0 outside the
Shift-IR and Shift-DR states, so the fault shows at the ``tdo`` port, but the
bench reads ``tdo`` only while it shifts. No test for it is in the bench.
