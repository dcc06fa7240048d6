==========================
Nilgiri-PIM Specification
==========================

.. sectnum::
   :depth: 2

Design
======

Nilgiri-PIM is the processing-in-memory engine of one HBM pseudo-channel on
the base die. The channel controller sends it one decoded column command for
each column access, paced by DRAM timing and without backpressure. The top
steps a 32-entry microcode store by one instruction per command and broadcasts
the decoded operation to eight identical partitions, which run in lockstep.
Each partition serves one bank pair. It multiplies and adds the sixteen FP16
values of a 256-bit column in its lanes, holds a 64-entry, 256-bit vector
register file (VRF) in four ``fakeregfile_64x64`` macros and eight FP16 scalar
registers in flip-flops, and returns 256-bit write data to the bank. The block
is built in ASAP7 and runs at 900 MHz.

The partition is hardened once and placed eight times. The following table
gives the cell counts estimated in the requirements and those of the first
ASAP7 synthesis at LANES = 4.

=========  ==================  ====================================  =====================  ===================
Level      Module              Instances                             Cells (estimate)       Cells (synthesis)
=========  ==================  ====================================  =====================  ===================
Partition  ``pim_partition``   ``u_partition0`` to ``u_partition7``  24,000 each            22,073 each
Top        ``nilgiri_pim``     one                                   12,000 own cells       about 6,300 own
Block                                                                204,000 and 32 macros  about 183,000 and
                                                                                            32 macros
=========  ==================  ====================================  =====================  ===================

The partition count comes from ORFS synthesis at the WC corner with LVT and
SLVT cells, before the scan flip-flops are swapped in. The top count comes
from ORFS synthesis with the partitions as black boxes. The top is about half
its estimate because its control is small. It has about 1,300 flip-flops
outside the TAP, most of them the 1,024-bit microcode store, which is clocked
through one clock gate per byte.

The lane count is the parameter ``LANES`` of the package ``pim_pkg``. A column
is processed in P = 16/LANES parts, one part per cycle, and each macro must
feed only the lanes of its own slice (section 4.1). Of the 4 to 8 lanes that
the requirements allow, only 4 and 8 give a whole P and slice-local macros, so
``LANES`` is 4 or 8 only, and the value is chosen by the first synthesis count.
The partition synthesis gave 22,073 cells at LANES = 4 and 34,465 at LANES = 8
against the estimate of 24,000. LANES is set to 4 in ``rtl/pim_pkg.sv``, the
value nearest the estimate, which leaves the partition about 8% under it. The
value 8 stays supported, and the tables below keep its figures. ``LANES`` is
never overridden at an instance.

Function
========

A command either jumps, which sets the program counter (pc) and starts no
operation, or steps, which executes the microcode instruction at pc and
advances pc. Its enable mask selects the partitions whose VRF, scalar registers
and write data the operation may change. The formats of commands,
instructions and registers are given in the Nilgiri-PIM Interface.

Operations
----------

Each lane computes r = x * a + b on FP16 values. The operation selects the
three operands as listed in the following table, where "column" is the lane's
value of the column at ``col_in_data``.

====  ======  ======================  ===========================  =========  ==========
Op    x       a (multiplicand)        b (addend)                   VRF write  Write data
====  ======  ======================  ===========================  =========  ==========
NOP   unused  unused                  unused                       no         no
LD    column  +1.0 (0x3C00)           -0 (0x8000)                  dst        no
ADD   column  +1.0                    VRF[srcb] or scalar          dst        no
MUL   column  VRF[srca] or scalar     -0                           dst        no
MAD   column  VRF[srca] or scalar     VRF[srcb] or scalar          dst        no
ACC   column  VRF[srca] or scalar     VRF[dst]                     dst        no
LDS   unused  unused                  unused                       scalars    no
WR    -0      +1.0                    VRF[srcb]                    no         yes
====  ======  ======================  ===========================  =========  ==========

LDS loads scalar register s (s = 0 to 7) with the raw column value s of the
partition at edge c+1 instead of writing the VRF (section 3.1). NOP and LDS occupy a command slot like any
other operation. Because every result is flushed and every NaN result is
0x7E00, WR returns exactly what an operation wrote. An entry that has not been
written since power-up can hold any pattern, and WR returns its NaNs as 0x7E00
and its subnormals as zero of the same sign.

FP16 arithmetic
---------------

Values are IEEE 754 binary16. The lane computes x * a + b with a single
rounding to nearest, ties to even, under the following rules.

* A subnormal operand (exponent field 0, fraction not 0) is taken as zero of
  the same sign.
* The exact result is rounded to 11 significant bits with an unbounded
  exponent. If the rounded magnitude is below 2^-14 (tiny after rounding), the
  result is flushed to zero with the sign of the rounded result. A rounded
  result of 2^-14 or more is kept.
* A rounded result above the largest finite value gives infinity of the
  result's sign.
* A NaN operand, infinity times zero, or the sum of infinities of opposite
  sign gives the quiet NaN 0x7E00. Other infinities follow IEEE 754.
* An exact product of zero has the sign sx XOR sa. An exact zero sum is +0,
  except that (-0) + (-0) is -0.

The tininess rule decides the case at the smallest normal. The product
0x3BFF * 0x0400 is exactly 1.1111111111b * 2^-15, which already fits in 11
significant bits and stays below 2^-14, so it is flushed. Rounding to the
binary16 format first would give 0x0400, and that result is not used. The
following cases are part of the directed vectors.

======  ======  ======  ======  ==========================================
x       a       b       r       Reason
======  ======  ======  ======  ==========================================
0x3BFF  0x0400  0x8000  0x0000  tiny after rounding, flushed
0xBBFF  0x0400  0x8000  0x8000  the same with a negative operand
0x3C00  0x0400  0x8000  0x0400  smallest normal, kept
0x0001  0x3C00  0x8000  0x0000  subnormal operand taken as +0
0x8001  0x3C00  0x8000  0x8000  subnormal operand taken as -0
0x7C00  0x0001  0x0000  0x7E00  infinity times a subnormal (zero)
0x7BFF  0x3C00  0x7BFF  0x7C00  overflow
0x3C00  0x3C00  0xBC00  0x0000  exact zero sum of nonzero terms
======  ======  ======  ======  ==========================================

Pipeline
========

Edges
-----

Edges are counted from the rising edge n of ``clk`` that samples a command.
The column of that command is sampled at edge c = n+4, and part p of the
column (p = 0 to P-1) passes the lane stages one edge after part p-1. The
following table lists the register stages.

===========  ===============================================================
Edge         Event
===========  ===============================================================
n            command register captures ``cmd_valid`` and ``cmd_data``
n+1          sequencer reads ``ucode[pc]``, loads the launch register, steps pc
c-2 = n+2    partition operation register captures the broadcast bus
c-1          macro read A (multiplicand entry) sampled by all four macros
c            column register captures ``col_in_data``, operand register A loads
             the read-A data, macro read B (addend entry) sampled
c+1          operand register B loads the read-B data, scalar registers load (LDS)
c+1+p        part p enters M1 (x and a)
c+2+p        part p enters M2, which also captures b
c+3+p        part p enters A1
c+4+p        part p enters A2, the result of part p is produced
c+5+p        part p enters the write register and the write-data register
c+6+p        part p is written into the macros with its write mask
c+4+P        ``col_out_valid`` register set for one cycle (WR only)
===========  ===============================================================

The last part is written 5+P edges after the column edge, which is 9 cycles at 4
lanes and 7 at 8 lanes against the requirements' limit of 9 cycles. The set
value of 4 lanes is therefore exactly at the limit. The operation reaches the
partition two cycles ahead of its column, so both VRF reads finish before the
column arrives and nothing waits on the macros.

Lanes and VRF layout
--------------------

Entry e of the VRF is word e of all four macros, and value i of a column or
entry is bits [16i+15:16i] of the 256-bit word. Field j (bits [16j+15:16j]) of
macro m holds value 2m, 2m+1, 2m+8 or 2m+9 for j = 0, 1, 2 or 3. At 8 lanes
lane k takes value k in part 0 and value k+8 in part 1, so part 0 uses fields 0
and 1 of each macro and part 1 fields 2 and 3. At 4 lanes lane m takes field p
of macro m in part p, that is values 2m, 2m+1, 2m+8 and 2m+9 in turn. Either
way each macro feeds only the lanes of its own slice, reads two entries per
column (operands A and B) and writes each part of the result with its own mask.
The partition never issues a macro write with an all-zero mask, because such a
write is activity that no operation asks for. The testbench counts one as an
error. For the same reason a macro reads only at edges c-1 and c of a command,
or in MBIST, so an idle partition makes no macro access. The testbench counts
a read at any other edge as an error.

Forwarding
----------

A result part produced at edge e sits in the A2 register during (e, e+1), in
the write register during (e+1, e+2), is written at edge e+2 and is kept in a
hold register during (e+2, e+3). A macro read sampled at edge r returns all
writes made at edges before r. A write at the same edge is not seen.

Operand register A loads at edge c from read A, merged per part with the hold,
write and A2 registers where the entry and write enable match, the newest one
winning. While it holds the operand it is patched at each edge from the A2
register, and the M1 capture of part p also bypasses A2 directly. The
multiplicand of part p therefore contains all result parts produced at
edges up to c+p. Operand register B loads at edge c+1 in the same way, the M2
capture bypasses A2, and A1 takes the A2 result directly (the two-cycle
accumulate loop). The addend and the WR source of part p therefore contain
all result parts produced at edges up to c+2+p.

An earlier command with spacing s (cycles between the two commands' column
edges, which equals the spacing of their command edges) produces part p at
edge c-s+4+p. Its result reaches the multiplicand when s is 4 or more and the
addend when s is 2 or more. Commands closer than P cycles are dropped
(Nilgiri-PIM Interface, section 2.3). At 4 lanes the spacing is never below 4,
so every operand sees every earlier result and HAZARD is never set. The
following table gives the outcome at 8 lanes for a later command that reads
the entry written by the earlier one.

=======  ===============  ====================  ===============  ============
Spacing  Multiplicand     Addend                WR source        HAZARD bit
=======  ===============  ====================  ===============  ============
1        dropped          dropped               dropped          no
2        old value        new (A2 to A1 loop)   new              set
3        old value        new                   new              set
4 up     new              new                   new              no
=======  ===============  ====================  ===============  ============

"Old value" is the entry before the earlier command, in all parts. Results of
commands 4 or more cycles before are seen. The top sets the sticky HAZARD status
bit from the command stream alone, so a disabled partition mask does not hide
the hazard. Scalar registers written by LDS at edge c+1 are seen by later
commands and not by earlier ones.

Floorplan
=========

Partition
---------

The partition core is 55.944 x 132.840 um and is built as four vertical slices
of 259 placement sites (13.986 um) each. The die is 57.024 x 133.920 um, which
leaves a margin of two rows around the core. The outline is derived in section
9.3. Slice m contains macro m, the lanes that use it, the operand register
slices, and the north-edge pins and registers of its 64 column bits in and 64
out. The slices are listed in the following table.

=====  ============================  ==========  ==========  ===================================
Slice  Macro placement               Lanes (8)   Lanes (4)   Column bits, in and out
=====  ============================  ==========  ==========  ===================================
0      mirrored, pins east, flush    0, 1        0           [31:0] and [159:128]
       with the west core edge
1      pins west, centre             2, 3        1           [63:32] and [191:160]
2      mirrored, pins east, centre   4, 5        2           [95:64] and [223:192]
3      pins west, flush with the     6, 7        3           [127:96] and [255:224]
       east core edge
=====  ============================  ==========  ==========  ===================================

Macros 1 and 2 stand back to back at the centre, so each macro faces the
logic of its own slice. The RTL follows the slices with one ``pim_slice``
module per slice (``u_slice0`` to ``u_slice3``), and the macro of slice m is
``u_slice<m>.u_bank.u_macro``. Scalar registers and control stay in
``pim_partition``. The column registers lie along the north edge under their
pins, and the operation register and control lie along the south edge. The 513
north pins (512 column bits and ``col_out_valid``) have an average pitch of
111 nm along the 57.024 um edge.

The partition routes signals on M1 to M6. Power uses M1 and M2 rails, M5 and M6
straps and pins on M6, and a macro grid on M5 reaches the macros' M4 pins.

Top
---

The top outline is set by the top floorplan. It is 537.408 x 163.950 um, about
3.3 times as wide as tall (section 9.3). The eight partitions stand side by
side in the order of their bank pairs, with 10 um channels between them and at
both ends, and their north edges 6 um below the die edge, where a strip holds
the column port buffers. A control strip of 24 um runs along the south edge.
Its centre holds the sequencer, the broadcast launch register, the MBIST
controller and the clock root, the AXI slave and microcode store sit beside
them, and the TAP is at the west end. Column pins are on the north edge above
their partition. Commands, AXI, clocks and resets are on the south edge, and
JTAG and test pins on the west edge.

Top signals route on M1 to M7 and may cross the partitions on M7. M7 to M9
carry the power mesh. Bumps on a 50 um checkerboard of VDD and VSS feed M9, and
each bump is modelled as pad-sized source points on the M9 straps under it.

Clocking
========

The block has three clocks, listed in the following table.

===========  ===============================  ==========================================
Clock        Period                           Domain
===========  ===============================  ==========================================
``clk``      1.111 ns (10 ns in scan shift)   command path, sequencer, partitions, MBIST
``axi_clk``  2.222 ns                         AXI4-Lite slave, microcode store, CTRL
``tck``      20 ns                            TAP controller and its data registers
===========  ===============================  ==========================================

``axi_clk`` is ``clk`` divided by two outside the block, so each ``axi_clk``
edge coincides with a ``clk`` edge and paths between the two domains are timed
as synchronous paths without synchronizers. The divider's clock-to-output delay
(30 ps at FF to 60 ps at SS) and up to 60 ps of chip routing make ``axi_clk``
lag ``clk``. The SDC models this lag as a source latency on ``axi_clk`` of
30 ps minimum and 120 ps maximum, and the chip must keep the rising edge of
``axi_clk`` at its pin 30 to 120 ps after the rising edge of ``clk`` at its
pin. ``tck`` is asynchronous to both. The MBIST start request enters the
``clk`` domain through ``pim_sync``, and DONE and BUSY enter the ``tck`` domain
through ``pim_sync_tck``. The FAIL bits are captured in the ``tck`` domain only
while the synchronized DONE is 1, when they no longer change.

The ``clk`` pin is at the centre of the south edge. A balanced trunk in the
south strip delivers the clock to the eight partition clock pins at one
latency. The top's own registers are balanced to the mean of the partitions'
internal registers at each corner (pin latency plus the midpoint of the
earliest and latest register insertion in the partition's view), because the
top's port budgets count from the arrival at those registers. The trunk and
the top's delay lines use the partition tree's buffer (BUFx12), so that their
delay scales from FF to SS as the partition's insertion does. Gated and free
registers are balanced to each other. The ``axi_clk`` tree is balanced to the
``clk`` tree, and through the test clock mux also in the test modes. Skew
across the hierarchy is held to 100 ps and measured on the flat netlist.
Each clock gate is a ``pim_clock_gate`` (one ICGx1 cell) whose test enable
is ``scan_en``.

Resets
======

Each domain has its own active-low reset pin: ``rst_n`` for ``clk``,
``axi_rst_n`` for ``axi_clk`` and ``trst_n`` for ``tck``. No ASAP7 scan
flip-flop has an asynchronous reset, so the ``clk`` and ``axi_clk`` domains use
synchronous reset. Both assertion and release are synchronous. A
``pim_reset_sync`` samples the pin with two plain flip-flops, and the second
one (the registered reset) drives the synchronous reset of the flip-flops in
the domain and an AND gate on each handshake output. The whole domain thus
enters and leaves reset at one edge, and no flip-flop sees a reset that changes
inside its setup window while a neighbouring domain keeps running.

When a reset pin falls, the registered reset falls at the 2nd rising edge of the
domain's clock after it, or at the 3rd if the pin changed inside the setup
window. Transfers up to and including that edge complete normally. From the
next edge on, the handshake outputs are held low and the flip-flops take their
reset values. When the pin rises, the first edge at which the domain acts again
is the 3rd rising edge after it, or the 4th if the pin changed inside the setup
window. In the ``clk`` domain a command sampled at the 1st or 2nd edge after
``rst_n`` rises is ignored, one at the 3rd edge is executed when the pin rose
outside the setup window, and every command from the 4th edge on is executed.
In the ``axi_clk`` domain the first access after ``axi_rst_n`` rises is
accepted at the 3rd edge under the same condition. The partitions receive the
registered reset through two more register stages (the launch register and
their south-edge register). They leave reset at the edge at which the first
accepted command's operation reaches them.

A reset pin must be low at two consecutive rising edges of its own clock (2
``clk`` edges for ``rst_n``, 2 ``axi_clk`` edges for ``axi_rst_n``). At least
one of them then samples the pin cleanly whatever its phase, and a single edge
of registered reset clears every flip-flop of the domain, pipeline valid bits
and handshake state included. Clock gates are enabled while the registered
reset is low, so that gated flip-flops see that edge. The extra stages to the partitions delay this
reset without shortening it. ``trst_n`` resets the TAP asynchronously through
its DFFASRHQN flip-flops, needs a low time of at least 5 ns and no ``tck``
edge.

A reset of one domain leaves the other domains running. The following table
lists what each reset clears and what it keeps.

=============  ===================================================  ====================================
Reset          Clears                                               Keeps
=============  ===================================================  ====================================
``rst_n``      pc, valid bits of the command, launch and partition  microcode store, CTRL, VRF, AXI slave,
               pipelines, scalar registers (to +0), STATUS bits,    ``col_out_data``
               DROP_COUNT, MBIST controller, partition fail and
               done bits
``axi_rst_n``  AXI slave state, CTRL                                microcode store and everything in
                                                                    the ``clk`` domain
``trst_n``     TAP controller, instruction register (IDCODE),       MBIST run and its result in the
               START                                                ``clk`` domain
=============  ===================================================  ====================================

Commands in flight when ``rst_n`` acts are abandoned. The partitions'
flip-flops take their reset values at the 3rd ``clk`` edge after the registered
reset falls. A VRF write at that edge or earlier, and a ``col_out_valid`` pulse
sampled at that edge or earlier, take place, and later ones do not. A command
sampled at the 1st edge after ``rst_n`` falls is still launched, and the
partitions enter reset two edges after the top, so that command can be cut off
partway. STATUS and DROP_COUNT take their reset values at the edge after the
``clk`` domain enters reset, and AXI reads show them by the rule of the
Nilgiri-PIM Interface, section 4.1. While ``axi_rst_n`` alone is low, commands
keep executing. CTRL takes 0 at the ``axi_clk`` edge after the ``axi_clk``
domain enters reset, and a command sampled at that edge or later uses
LOOP_START 0, by the rule of the Nilgiri-PIM Interface, section 3.3. A run of
MBIST continues through a reset of the TAP alone.

Modes
=====

Four modes are signed off, each with its own SDC and the case analysis given
in the following table.

===========  =========  =============  ===========  ============================================
Mode         ``clk``    ``test_mode``  ``scan_en``  Clocks and paths
===========  =========  =============  ===========  ============================================
func         1.111 ns   0              0            ``clk``, ``axi_clk``, ``tck``
shift        10 ns      1              1            all scan flip-flops on the ``clk`` pin
capture      1.111 ns   1              0            at-speed launch and capture on ``clk``
mbist        1.111 ns   0              0            as func, BIST path into the macros selected
===========  =========  =============  ===========  ============================================

In shift and capture a ``pim_clock_mux`` switches the ``axi_clk`` domain to
``clk``, so the AXI logic closes at 1.111 ns in capture, and the capture SDC
gives the AXI ports the tester's budget with its written reason. The TAP is not
scanned. It is held in reset by ``trst_n`` during scan test and is tested
through its own port.

Test
====

Scan
----

All flip-flops outside the TAP are scan flip-flops, and the clock gates are
transparent while ``scan_en`` is 1. Chains hold at most 400 flip-flops, lie
within 5% of each other at each level and are stitched in placement order. The
scan step of the partition flow swaps 2,145 flip-flops at LANES = 4, which gives
nine partition chains of about 240. The top has four chains. A lockup latch is
placed where a chain passes from one clock gate or clock mux output to another,
and at the end of every partition chain.

The chains follow the single-source scheme of *Offline Test and Diagnosis of
Network-on-Chips*, section 3.3, where identical units receive one stimulus and
their responses are compared to name the faulty one. Pin ``scan_in[k]`` feeds
chain k of all eight partitions, and ``scan_in[j]`` (j = 0 to 3) also feeds top
chain j. Each chain has its own output, so a partition whose response differs
from the other seven is named by the pins that miscompare. The following table
gives the output mapping.

==============  ===========================================
Pin             Chain
==============  ===========================================
scan_out[9p+k]  partition p, chain k (p = 0 to 7, k = 0 to 8)
scan_out[72+j]  top chain j (j = 0 to 3)
==============  ===========================================

Memory BIST
-----------

One March C- controller at the top tests all 32 macros at once. It is started
from the TAP and only while the ``clk`` domain is out of reset. A request made
while ``rst_n`` is low is not acted on, except in the window that the
Nilgiri-PIM Interface, section 6, gives. The sequence is up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), up(r0) over 64 words with an all-0 and
all-1 background, which is 640 accesses at one per cycle. The run first waits
16 drain cycles, so that the commands accepted before it have written the VRF.
It then sends one clear cycle, the 640 accesses and one end cycle, and DONE
follows after the partition latency, at the 667th ``clk`` edge after the update
of START (668th at the latest, Nilgiri-PIM Memory BIST, section 4), against the
limit of 5,000. The testbench's ``mbist`` runs measured 689 to 692 ``clk``
cycles from the update of START until an AXI read of STATUS showed BIST_BUSY
at 0, at LANES = 4 and 8.

The controller uses the same single-source scheme as the scan chains. After
the wait it owns the operation bus (``op_bist`` high) and sends each access
with its address and expected data over the bus to all eight partitions. Each
bank wrapper writes the background bit replicated to 64 bits, or compares all
64 read bits with it and sets the sticky fail bit of its macro on a mismatch.
Accesses take effect in the order sent, and a read one cycle after a write to
the same word sees the written data. ``op_bist_clear`` clears the fail and
done bits before the first access, and ``op_bist_end`` sets done after the last
compare. A passing run leaves every VRF entry at +0. Commands received during
the run are dropped and counted, and the result is read through the TAP
(Nilgiri-PIM Interface, section 5).

Budgets
=======

Port budgets
------------

The top's port budgets are the specification's. The time left inside the
block is the period less the budget and the 30 ps setup uncertainty, before
the 5% OCV derate. The following table derives it for the top ports.

=======================================  ========  ========  ====================================
Port                                     Budget    Inside    Path inside the block
=======================================  ========  ========  ====================================
``col_in_data``                          720 ps    361 ps    north strip, partition pin to
                                                             column register
``col_out_data``, ``col_out_valid``      720 ps    361 ps    write data register to pin,
                                                             north strip
``cmd_valid``, ``cmd_data``              500 ps    581 ps    pin to command register
``s_axi_*`` (func, mbist)                1,000 ps  1,192 ps  pin to AXI slave, at 2.222 ns
``tms``, ``tdi``                         8 ns      12 ns     40% of the ``tck`` period
``tdo``                                  8 ns      2 ns      launched on the falling edge
=======================================  ========  ========  ====================================

In capture the AXI pins run on ``clk`` and take the tester's 500 ps, which
leaves the 581 ps of the command pins. The slave therefore registers every AXI
input ahead of any address decode. The read address is registered at the AR
handshake, and the addressed register is selected from it in the next cycle
(Nilgiri-PIM Interface, section 4.1). The outputs come from registers through
the reset gating alone.

The reset pins are sampled only by the first flip-flop of their
``pim_reset_sync`` and have no port budget. Their path is bounded by a maximum
delay within the specification's 1.0 ns.

The partition's port budgets are derived from the top's and stand in the
partition's own configuration. They are listed in the following table.

=======================================  =============  =========================================
Partition port                           Budget         Derivation
=======================================  =============  =========================================
``col_in_data``                          input 780 ps   top budget plus 60 ps for the north
                                                        strip (port buffer, about 10 um of wire)
``col_out_data``, ``col_out_valid``      output 780 ps  top budget plus 60 ps, same strip
``op_*``, ``rst_n``                      input 600 ps   launch register to the farthest
                                                        partition, about 270 um, buffered
``bist_fail``, ``bist_done``             output 600 ps  to the top's status registers beside
                                                        the MBIST controller
``test_mode``, ``scan_en``, ``scan_in``  input 600 ps   static in func and mbist
``scan_out``                             output 600 ps  shift only, as the shift SDC sets
=======================================  =============  =========================================

Inside the partition a column bit has 1,111 - 780 - 30 = 301 ps from its pin to
the column register, less about 15 ps of derate, and the same from the write
data register to its pin. The column registers therefore sit at the north edge
under their pins, and ``col_in_data`` enters a flip-flop with no logic before it
except the scan multiplexer. An operation bit has 1,111 - 600 - 30 = 481 ps
from its pin to the south-edge operation register, which captures every
``op_*`` input at edge c-2. Six of them (``op_raddr_a``, ``op_a_sel``,
``op_valid``, ``op_enable``, ``op_wen`` and ``op_out``) also go straight from
the pins through about four gates into the read registers of the banks, so
that read A is sampled by the macros at edge c-1. These paths share the same
481 ps.

Timing inside the partition
---------------------------

A lane stage has about 950 ps for clock-to-output, logic and setup after the
uncertainty, the 5% derate and local skew. The A2 to A1 accumulate loop is the
critical stage. The macro read is an estimate, because the kit gives only a
typical timing view of ``fakeregfile_64x64``. Its read access of 218 ps and
address setup of 50 ps are derated by 10% in sign-off, which leaves about
800 ps from the macro output through the forwarding merge to the operand
register. Slacks through a macro rest on that view and are estimates.

At placement the partition at LANES = 4 has a worst setup slack of +54.7 ps at
SS in func, with ideal clocks, the 5% derate and 30 ps uncertainty. The worst
paths run from the accumulate loop select into the A1 register.

Area, utilization and channels
------------------------------

The partition outline is sized for the routed partition at LANES = 4. The
scan netlist's cells take 2,836 um2, and the clock tree, its delay pads, the
hold buffers and the repairs grow them by a factor of 1.066 to 3,023 um2 in
the routed database (run record Partition clock tree, section 5). The four
macros take 4 x 8.36 x 28 = 936 um2. The target utilization is 54%, counting
cells, taps and macros. The core width is four slices of 259 sites of
0.054 um, which is 55.944 um, and 492 rows of 0.27 um give a height of
132.840 um. The core is then 7,432 um2, and the macros take 12.6% of it. With
the taps the grown cells give 53.9%, and the scan netlist's own cells 51.4%. A
scan flip-flop (SDFHx1, 1.35 x 0.27 um) takes 0.36 um2, so the 2,145 scan
flip-flops use about 780 um2 of the cell area. The die adds two rows on every
side, which gives 57.024 x 133.920 um, or 7,636.7 um2.

The outline was resized after the partition's clock tree was rebuilt. It had
been sized for 54% on the scan netlist (core 55.944 x 126.360 um), and the
routed partition then read 56.6% (run record Partition clock tree). The new die stays inside the outline goal
of 7,100 to 7,700 um2, and the top's die inside its goal of 83,000 to
89,000 um2.

The placed database of the partition flow at LANES = 4 gives the figures in
the following table (run record Outline resize). Placement comes before the
clock tree and hold repair, so its utilization is read against the target
after the placed cells are grown by 1.087, the growth from placement to the
routed database in the last full build.

=====================================  =======================  ==============
Figure                                 Value                    Limit
=====================================  =======================  ==============
Core                                   55.944 x 132.840 um
Die                                    57.024 x 133.920 um
Standard cells after placement         21,524
Utilization (cells, taps and macros)   50.7% placed
Utilization, placed cells x 1.087      53.9%                    target 54%
SLVT share of the cells                26.7%                    35%
Worst setup slack, SS, func            +54.7 ps
=====================================  =======================  ==============

The top's width follows from the partitions and channels. Eight partitions of
57.024 um and nine channels of 10 um (seven between the partitions and one at
each end) give 8 x 57.024 + 9 x 10 = 546 um. The channels are 10 um against
the specification's 12 um maximum and hold the top's taps and its routing
below M7 between the north and south strips. The height is the partition's
133.92 um plus the 6 um north strip and the 24.03 um south strip (89 rows),
which gives 163.95 um. The top floorplan sets the exact outline, 537.408 x
163.950 um (88,108 um2).

SLVT cells may be at most 35% of the cells at each level, and LVT cells are
free. SLVT is expected mainly on the column paths and in the A1 and A2 stages.

Power and IR drop
-----------------

Each macro counts the requirements' 1.2 mW, which is 4.8 mW per partition and
38.4 mW for the block. The macro's Liberty carries a placeholder internal
energy of 1.345 pJ per clock edge, so power and IR analysis read a run-time
copy of the view without internal energy and with timing unchanged.

The static drop of each rail must stay within 3% at 1.25 times the peak power.
Sign-off checks the drop at the peak power against 0.4% for the partition and
2.0% for the top. Together these are 2.4%, the 3% limit divided by 1.25.

The peak load is the loop of the testbench's ``workload`` run. In it all eight
partitions multiply-add every column (MAD and ACC with every partition
enabled), one column every 16/LANES cycles, for 256 columns. The column values
are random FP16 normals, and every multiplicand and addend is a VRF entry of
random values. The loop rewrites eight of its twelve operand entries, and no
two consecutive commands use the same multiplicand or addend entry. No scalar
register is used, because a scalar gives a lane one value in every cycle of a
column and would leave its operand inputs still.

The run prints the loop's window as the figures ``workload_loop_start_ns`` and
``workload_loop_end_ns``. The window starts at the edge that samples the first
column of the loop and ends one column interval after the edge that samples its
last, which is 1,024 cycles at 4 lanes. The run fails if fewer than 256
consecutive columns are multiply-added in all eight partitions at the full
rate. The sign-off power check of both levels takes its activity over this
window alone, so the power that it reports, and at which the IR check runs, is
the peak power. The resets, the microcode load over AXI4-Lite, the operand
loads and the read-back lie outside the window.

``make ir-peak`` reads both levels' sign-off reports and scales each rail's
worst drop by exactly 1.25, because the drop of a linear resistive grid is
proportional to its current. The partition's and the top's scaled drops are
added, since they stack, and the sum must stay within 3% per rail. The check
fails when a report is missing or cannot be read, and when a level's power was
not averaged over the loop's window.

Throughput and latency
----------------------

A partition takes one column every P = 16/LANES cycles, which is 4 cycles at
4 lanes and 2 at 8 lanes. At 4 lanes and 900 MHz the eight partitions take
8 x 32 bytes every 4 cycles (57.6 GB/s of column data) and perform
57.6 GFLOP/s of multiply-add. At 8 lanes both figures double. The ``workload``
run of the testbench measures the column interval, and the product of that
interval and ``LANES`` must not exceed 16. The column-to-VRF latency of 5+P
cycles is 9 cycles at 4 lanes, which leaves no margin against the limit of 9,
and 7 cycles at 8 lanes.
