=========================
Nilgiri-PIM Memory BIST
=========================

.. sectnum::

Controller
==========

One March C- controller (``u_mbist``, module ``pim_mbist``) in the centre of
the top's control strip tests the 32 ``fakeregfile_64x64`` macros of the eight
partitions in one run. It is started and read through the TAP and sends every
access over the lockstep operation bus (``op_bist_*``), so all 32 macros see
the same address, operation and data in the same cycle. The bank wrapper of
each macro (``pim_vrf_bank``) compares its own read data and keeps a sticky
fail bit. The scheme, the limit of 5,000 ``clk`` cycles and the measured run
time are given in the Nilgiri-PIM Specification, section 8.2, and the TAP
registers in the Nilgiri-PIM TAP Register Map.

A run passes through the controller states in the following table. The
states are those of ``pim_mbist``.

=======  ======  =================================================================
State    Cycles  Action
=======  ======  =================================================================
IDLE     --      waits for a rising edge of the synchronized START
DRAIN    16      leaves the bus to commands already accepted, BUSY is 1
CLEAR    1       ``op_bist_clear`` clears every fail and done bit
MARCH    640     one access per cycle (section 2)
FINAL    1       ``op_bist_end`` follows the last read
WAIT     5       waits until all eight partitions report done
FINISH   1       loads the fail bits, then sets DONE and clears BUSY
=======  ======  =================================================================

March C- sequence
=================

The six March elements are run in the order of the following table over the
64 words of every macro. Each element ends at its last word and the next
starts in the following cycle.

=======  =========  ===========  ===========  ========
Element  Addresses  Operations   Background   Accesses
=======  =========  ===========  ===========  ========
0        up         w0           0            64
1        up         r0, w1       0, then 1    128
2        up         r1, w0       1, then 0    128
3        down       r0, w1       0, then 1    128
4        down       r1, w0       1, then 0    128
5        up         r0           0            64
=======  =========  ===========  ===========  ========

Each macro thus takes 320 writes and 320 reads. "Up" is word 0 to 63 and
"down" word 63 to 0, which the controller forms by inverting its address
counter. In the elements with two operations the read of a word is sent in
one cycle and its write in the next, so every word is read and rewritten
before the next word is touched. A write stores the background bit in all 64
bits of the word with every part enabled, and a read compares all 64 bits
with it, so the backgrounds are the all-0 and all-1 words.

An access sent by the controller in cycle k reaches the macros as listed in
the following table.

=====  ===============================================================
Edge   Event
=====  ===============================================================
k+1    broadcast register (``pim_broadcast``) captures the access
k+2    south-edge register of every partition captures it
k+3    macro pin registers of every bank load address and enables
k+4    macro read or write
k+5    read data compared, fail bit set on a mismatch
=====  ===============================================================

A write sent in cycle k lands at edge k+4 and a read sent in cycle k+1
samples the macro at edge k+5, so the read sees the new data. The CLEAR cycle
clears the fail and done bits at edge k+3, ahead of the first write.

Macro numbering
===============

The fail bits are numbered across partitions. Bit 4p+m belongs to macro m of
partition p, whose instance is ``u_partition<p>.u_slice<m>.u_bank.u_macro``.
Partition p is the (p+1)th from the west end of the block and serves column
bits [256p+255:256p]. Macro m sits in slice m of its partition, counted from
the partition's west edge (Nilgiri-PIM Specification, section 4.1). The
following table gives the bits of each partition.

=========  ================  ============
FAIL bits  Partition         Bank pair
=========  ================  ============
[3:0]      ``u_partition0``  0 (west end)
[7:4]      ``u_partition1``  1
[11:8]     ``u_partition2``  2
[15:12]    ``u_partition3``  3
[19:16]    ``u_partition4``  4
[23:20]    ``u_partition5``  5
[27:24]    ``u_partition6``  6
[31:28]    ``u_partition7``  7 (east end)
=========  ================  ============

A fail bit names its macro but not the word or the bit that failed. The
testbench's ``mbist_fault`` run forces bit 37 of macro 2 in partition 5 and
expects FAIL bit 22 alone.

Cycle count
===========

The cycle count is derived from the RTL by counting the controller's states
and the register stages between the controller, the partitions and back. It
does not depend on LANES. Cycles are counted in rising edges of ``clk`` from
the TCK edge that leaves Update-DR with START = 1.

* START passes ``u_start_sync`` (two flip-flops) and an edge detector, so
  the run leaves IDLE and BUSY rises at the 3rd ``clk`` edge, or the 4th
  when START changes inside the setup window of the first edge.
* DRAIN, CLEAR, MARCH and FINAL take 16 + 1 + 640 + 1 = 658 cycles.
* The end marker passes the broadcast register, the partition's south-edge
  register and a one-cycle delay before each partition sets ``bist_done``,
  which the controller registers again. The controller sees all eight at
  the 4th edge after FINAL ends and leaves WAIT at the 5th.
* FINISH loads the fail bits at that edge and sets DONE one edge later.

BUSY is thus high for 664 cycles, and DONE rises at the 667th ``clk`` edge
after the update of START (668th at the latest). At 1.111 ns this is 741 ns.
DONE then reaches the TAP through two TCK flip-flops. The figure differs from
the testbench's, which counts until an AXI read of STATUS shows BIST_BUSY at 0.

Start, done and fail reporting
==============================

A run starts only on a rising edge of START seen in IDLE with ``rst_n``
released. The start synchronizer is not reset, so a START that rose while
``rst_n`` was low gives no edge after the release, except in the window that
the Nilgiri-PIM Interface, section 6, gives, and START must otherwise be
written to 0 and then to 1. A rising edge during a run is ignored.

The status that a run reports is listed in the following table.

===========  ===================  ===========================================
Signal       Where it is read     Behaviour
===========  ===================  ===========================================
BUSY         MBIST_STATUS[33],    1 from the run's start to DONE
             STATUS.BIST_BUSY
DONE         MBIST_STATUS[32]     set at the end, cleared when the next run
                                  starts or by ``rst_n``
FAIL[31:0]   MBIST_STATUS[31:0]   loaded one cycle before DONE rises and kept
                                  until the next run ends, read as 0 in the
                                  TAP while DONE is 0
===========  ===================  ===========================================

Each bank's fail bit is sticky from the CLEAR cycle to the end of the run,
so a FAIL bit records any mismatch in any element. Commands received during a
run are dropped and counted (Nilgiri-PIM Interface, section 6).

Resets during a run
===================

The effect of each reset on a run in progress is given in the following
table.

===============  ============================================================
Reset            Effect on the run
===============  ============================================================
``rst_n``        The controller returns to IDLE with BUSY and DONE at 0, and
                 the partitions clear their fail and done bits and their
                 macro enables two edges later. Accesses sent before that are
                 still performed, so the VRF contents are undefined. The
                 stopped run does not resume on the release.
``trst_n``       The TAP resets and START returns to 0, but the run goes on
                 and its result is kept. The TAP's copies of BUSY, DONE and
                 FAIL are cleared while ``trst_n`` is low and follow the
                 controller again two TCK edges after the release.
``axi_rst_n``    None, since the controller and STATUS.BIST_BUSY belong to the
                 ``clk`` domain.
===============  ============================================================

The testbench's ``mbist`` run applies ``rst_n`` about 150 cycles into a run and
checks that no result is reported and that a later START runs to a pass.
