==============================
Nilgiri-PIM TAP Register Map
==============================

.. sectnum::

TAP
===

The TAP (``u_tap``, module ``pim_tap``) lies in the top's control strip. In
the final layout of the top (``top_final`` run) the placer put its cells near
the centre of the strip, between x = 226 and 274 um, so its pins on the west
edge reach it over about 250 um of wire. It follows the IEEE 1149.1
state machine, runs on ``tck`` and is reset asynchronously by ``trst_n``
through DFFASRHQN flip-flops. It is not scanned. The TAP controls memory BIST
only and has no boundary scan register. Its shift and update timing is
specified in the Nilgiri-PIM Interface, section 5.1, and the BIST run in the
Nilgiri-PIM Memory BIST.

The instruction register is 4 bits long and shifts least significant bit
first. It captures 0001 in Capture-IR, so a tester sees 1, 0, 0, 0 on
``tdo`` while it shifts a new instruction in. All data registers share one
34-bit shift stage, and the instruction selects how many of its bits lie
between ``tdi`` and ``tdo``.

Register map
============

The instructions and their data registers are given in the following table.
Every code not named selects BYPASS.

===========  ============  =========  =======  ========================  ======================
IR           Instruction   Register   Length   Capture-DR loads          Update-DR
===========  ============  =========  =======  ========================  ======================
0001         IDCODE        IDCODE     32       0x10001001                no effect
1000         MBIST_CTRL    START      1        the current START         START = shifted bit
1001         MBIST_STATUS  STATUS     34       BUSY, DONE and FAIL       no effect
other 13     BYPASS        BYPASS     1        0                         no effect
===========  ============  =========  =======  ========================  ======================

The BYPASS codes are 0000, 0010 to 0111 and 1010 to 1111. The bit fields of
each data register are listed in the following table.

=============  ========  =========  ==============================================
Register       Bits      Field      Content
=============  ========  =========  ==============================================
IDCODE         [31:0]    IDCODE     fields of the Nilgiri-PIM Interface,
                                    section 5.2
START          [0]       START      run request, acted on at its rising edge
STATUS         [31:0]    FAIL       bit 4p+m for macro m of partition p, 0 while
                                    DONE is 0 (Nilgiri-PIM Memory BIST,
                                    section 3)
STATUS         [32]      DONE       last run finished
STATUS         [33]      BUSY       run in progress
BYPASS         [0]       --         one-bit path from ``tdi`` to ``tdo``
=============  ========  =========  ==============================================

BUSY, DONE and FAIL are captured from two-stage synchronizers in the ``tck``
domain, so a capture shows the ``clk`` domain's state of two to three TCK
edges before.

Reset values
============

The values after ``trst_n`` and after Test-Logic-Reset are given in the
following table. ``rst_n`` and ``axi_rst_n`` do not reset the TAP.

=======================  =====================  =======================
Register                 ``trst_n`` low         Test-Logic-Reset
=======================  =====================  =======================
TAP state                Test-Logic-Reset       --
Instruction              0001 (IDCODE)          0001 (IDCODE)
Instruction shift stage  0000                   kept
Data shift stage         all 0                  kept
START                    0                      0
BUSY, DONE, FAIL copies  0                      follow ``clk`` domain
``tdo``                  0                      0
=======================  =====================  =======================

The TAP leaves reset with IDCODE selected, so IDCODE can be read without an
instruction scan. The copies of BUSY, DONE and FAIL follow the ``clk`` domain
again two TCK edges after ``trst_n`` rises.

Access sequences
================

Scans
-----

Every sequence starts and ends in Run-Test/Idle. ``tms`` and ``tdi`` change
on the falling edge of ``tck`` and are sampled on the rising edge, and ``tdo``
is sampled on the rising edge. An instruction scan takes the 10 TCK cycles
of the following table, with the instruction bits I0 to I3 sent least
significant first.

==========  ===========  =========  ==============  =====================
TCK cycles  ``tms``      ``tdi``    ``tdo``         State entered
==========  ===========  =========  ==============  =====================
1           1            --         --              Select-DR-Scan
2           1            --         --              Select-IR-Scan
3           0            --         --              Capture-IR
4           0            --         --              Shift-IR
5 to 8      0, 0, 0, 1   I0 to I3   1, 0, 0, 0      Shift-IR, Exit1-IR
9           1            --         --              Update-IR
10          0            --         --              Run-Test/Idle, IR loads
==========  ===========  =========  ==============  =====================

A data scan of n bits takes n + 5 TCK cycles as given in the following
table. Bit D0 is shifted in first and Q0, the captured bit 0, comes out first.

===========  ===================  ===========  ===========  =====================
TCK cycles   ``tms``              ``tdi``      ``tdo``      State entered
===========  ===================  ===========  ===========  =====================
1            1                    --           --           Select-DR-Scan
2            0                    --           --           Capture-DR
3            0                    --           --           Shift-DR, register
                                                            captured
4 to n+3     0, ..., 0, 1         D0 to Dn-1   Q0 to Qn-1   Shift-DR, Exit1-DR
n+4          1                    --           --           Update-DR
n+5          0                    --           --           Run-Test/Idle,
                                                            register updated
===========  ===================  ===========  ===========  =====================

Read IDCODE
-----------

#. Hold ``trst_n`` low for at least 5 ns, or clock five TCK cycles with
   ``tms`` at 1, then one with ``tms`` at 0 to enter Run-Test/Idle.
#. Scan 32 data bits with ``tdi`` at 0. ``tdo`` gives 0x10001001, least
   significant bit first: 1 at bits 0, 12 and 28 and 0 elsewhere.

Start BIST
----------

``rst_n`` must be released and commands stopped (Nilgiri-PIM Integration
Notes, section 6).

#. Scan instruction 1000 (``tdi`` 0, 0, 0, 1).
#. Scan one data bit of 0. START is 0 after the update.
#. Scan one data bit of 1. START rises at the update, and BUSY rises at the
   3rd ``clk`` edge after it.

Read the result
---------------

#. Scan instruction 1001 (``tdi`` 1, 0, 0, 1).
#. Scan 34 data bits with ``tdi`` at 0. ``tdo`` gives FAIL[0] to FAIL[31],
   then DONE, then BUSY.
#. If DONE is 0, repeat the data scan, which needs no new instruction.

The run passes when DONE is 1, BUSY is 0 and every FAIL bit is 0. DONE rises
741 ns after the update of START at 900 MHz (Nilgiri-PIM Memory BIST,
section 4), so with TCK at 50 MHz a Capture-DR at the 41st TCK edge after that
update or later shows the result. The wait of 300 TCK cycles in the
Nilgiri-PIM Interface, section 5.3, covers any run within the 5,000-cycle
limit.
