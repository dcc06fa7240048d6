==============================
Nilgiri-PIM Integration Notes
==============================

.. sectnum::

Clocks
======

``clk`` runs at 900 MHz (1.111 ns) and carries the 10 ns shift clock in scan
shift. ``axi_clk`` is ``clk`` divided by two on the chip, and each of its
edges must coincide with a ``clk`` edge, because paths between the two domains
are timed as synchronous. The block's SDC gives ``axi_clk`` a source latency of
30 ps minimum and 120 ps maximum, and the chip must keep the rising edge of
``axi_clk`` at its pin 30 to 120 ps after the rising edge of ``clk`` at its pin,
at all corners. ``tck`` runs at up to 50 MHz and is asynchronous to both.
While ``test_mode`` is 1 the ``axi_clk`` pin is not used.

Resets
======

The ``clk`` and ``axi_clk`` domains are reset synchronously, so their clocks
must run while ``rst_n`` and ``axi_rst_n`` are low. Each reset must be low at
two consecutive rising edges of its own clock. ``trst_n`` needs a low time of
5 ns and no ``tck``. ``trst_n`` is asynchronous to ``tck``, so ``tms`` must be
held high, or ``tck`` stopped, while it rises. The channel controller
sequences the block as follows.

#. Hold ``rst_n`` and ``axi_rst_n`` low with both clocks running, and hold
   ``trst_n`` low at power-up.
#. Release ``axi_rst_n`` together with the reset of the AXI master. Load the
   microcode store and CTRL over AXI4-Lite, because the store has no reset
   value.
#. Release ``rst_n``. Send the first command no earlier than the 4th rising
   edge of ``clk`` after the release, since commands at the 1st and 2nd edge
   are ignored and one at the 3rd edge may be.
#. Keep commands at least P = 16/LANES cycles apart, which is 4 cycles at
   LANES = 4, and supply each column 4 cycles after its command.

A reset of one domain alone leaves the others running. Commands sent in the 9+P
cycles before ``rst_n`` takes effect may be lost, and a command sampled at the
1st ``clk`` edge after ``rst_n`` falls can be cut off partway. The outcome of
each reset at the ports is given in the Nilgiri-PIM Interface, section 7.

Scan
====

Scan test uses the pins ``test_mode``, ``scan_en``, ``scan_in[8:0]`` and
``scan_out[75:0]`` on the west edge, with ``clk`` as the only test clock.
Shift runs at 10 ns with ``test_mode`` 1 and ``scan_en`` 1, and capture at
1.111 ns with ``test_mode`` 1 and ``scan_en`` 0. ``trst_n`` is held low for
the whole test, because the TAP is not scanned.

Each partition has nine chains and the top four. ``scan_in[k]`` feeds chain k
of all eight partitions, and ``scan_in[0]`` to ``scan_in[3]`` also feed the
top chains. ``scan_out[9p+k]`` carries chain k of partition p and
``scan_out[72+j]`` top chain j. With the same values at their inputs, the eight
partitions give equal responses to one stimulus, so a partition whose response
differs is named by its own pins. The chain lengths and orders are given in the
scan chain description that comes with the hand-off views.

Every partition chain ends on a lockup latch that is open while ``clk`` is
low, so its ``scan_out`` pin changes half a period after the rising edge.
``scan_out`` must be strobed only while shifting. The constraints of the
1.111 ns modes therefore check no setup time to ``scan_out``, and the shift
mode times the same paths against its 10 ns period.

MBIST
=====

Memory BIST is run from the TAP with ``rst_n`` released. The steps are as
follows.

#. Stop sending commands. A command still in flight completes before the
   run takes the macros, but commands sent during the run are dropped and
   counted in DROP_COUNT.
#. Shift IR = 1000 (MBIST_CTRL) and write START = 0, then START = 1.
#. After at least 300 ``tck`` cycles, shift IR = 1001 (MBIST_STATUS) and read
   the 34 bits. DONE must be 1 and all FAIL bits 0 for a pass. FAIL bit 4p+m
   names macro m of partition p.
#. Reload the VRF contents that the program needs, since the run leaves every
   entry at +0.

The TAP registers are described in the Nilgiri-PIM Interface, section 5.

Lane count
==========

The lane count is the parameter ``LANES`` in ``rtl/pim_pkg.sv`` and is 4 or 8.
LANES is set to 4, the value whose partition synthesis count is nearest the
estimate (Nilgiri-PIM Specification, section 1). It sets P, the command spacing
of P cycles and the write data offset of 9+P cycles, and INFO[3:0] reports it.
At LANES = 4 a partition takes one column every 4 cycles, the write data of a WR
command sampled at edge n is sampled at edge n+13, and no multiplicand hazard
occurs at any accepted spacing. The hand-off views are built for one value, and
the parameter is never overridden at an instance.

Hand-off views
==============

The Makefile builds the following views of the top and of the partition.

* GDS and LEF of the top, and the partition's abstract (LEF)
* Liberty timing models of the partition and the top
* the final Verilog netlist and SPEF of each level
* the SDC of each mode (func, shift, capture, mbist)
* the scan chain description and the BIST description
* the TAP register map (Nilgiri-PIM Interface, section 5)

Timing through the ``fakeregfile_64x64`` macros rests on the kit's typical-only
view of the macro, and the figures that depend on it are estimates.
