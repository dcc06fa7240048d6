======================
Nilgiri-PIM Interface
======================

.. sectnum::
   :depth: 2

Ports
=====

Top ports
---------

The top module ``nilgiri_pim`` has the ports in the following table. P is
16/LANES, the number of cycles per column.

=================  ===  =====  =========  =====  ==============================================
Port               Dir  Bits   Clock      Edge   Function
=================  ===  =====  =========  =====  ==============================================
``clk``            in   1                 south  core clock, 1.111 ns (10 ns in scan shift)
``axi_clk``        in   1                 south  ``clk`` divided by two, 2.222 ns
``rst_n``          in   1      clk        south  core reset, active low
``axi_rst_n``      in   1      axi_clk    south  AXI reset, active low
``cmd_valid``      in   1      clk        south  command present
``cmd_data``       in   64     clk        south  command (section 2.1)
``col_in_data``    in   2048   clk        north  column, partition p on bits [256p+255:256p]
``col_out_data``   out  2048   clk        north  write data, same bit order
``col_out_valid``  out  8      clk        north  write data valid, bit p for partition p
``s_axi_awvalid``  in   1      axi_clk    south  write address valid
``s_axi_awready``  out  1      axi_clk    south  write address ready
``s_axi_awaddr``   in   12     axi_clk    south  write byte address
``s_axi_awprot``   in   3      axi_clk    south  not used
``s_axi_wvalid``   in   1      axi_clk    south  write data valid
``s_axi_wready``   out  1      axi_clk    south  write data ready
``s_axi_wdata``    in   32     axi_clk    south  write data
``s_axi_wstrb``    in   4      axi_clk    south  byte strobes
``s_axi_bvalid``   out  1      axi_clk    south  write response valid
``s_axi_bready``   in   1      axi_clk    south  write response ready
``s_axi_bresp``    out  2      axi_clk    south  OKAY (00) or SLVERR (10)
``s_axi_arvalid``  in   1      axi_clk    south  read address valid
``s_axi_arready``  out  1      axi_clk    south  read address ready
``s_axi_araddr``   in   12     axi_clk    south  read byte address
``s_axi_arprot``   in   3      axi_clk    south  not used
``s_axi_rvalid``   out  1      axi_clk    south  read data valid
``s_axi_rready``   in   1      axi_clk    south  read data ready
``s_axi_rdata``    out  32     axi_clk    south  read data
``s_axi_rresp``    out  2      axi_clk    south  OKAY (00) or SLVERR (10)
``tck``            in   1                 west   JTAG clock, 20 ns, asynchronous
``tms``            in   1      tck        west   JTAG mode select
``tdi``            in   1      tck        west   JTAG data in
``tdo``            out  1      tck        west   JTAG data out, changes on the falling edge
``trst_n``         in   1      async      west   TAP reset, active low
``test_mode``      in   1      static     west   1 in scan shift and capture
``scan_en``        in   1      static     west   1 in scan shift
``scan_in``        in   9      clk        west   chain inputs, common to the partitions
``scan_out``       out  76     clk        west   chain outputs (specification, section 8.1)
=================  ===  =====  =========  =====  ==============================================

``scan_out`` is tied to 0 in the RTL, and the chains are connected in layout.
The port budgets are derived in the Nilgiri-PIM Specification, section 9.1.

Partition ports
---------------

The partition ``pim_partition`` has the ports in the following table. The top
drives the same broadcast bus to all eight partitions, except ``op_enable``,
which is bit p of the command mask for partition p. All inputs are registered at
the partition's south edge, except ``col_in_data``, which is registered at its
north edge. The ``op_*`` inputs have an input budget of 600 ps. Six of them
(``op_raddr_a``, ``op_a_sel``, ``op_valid``, ``op_enable``, ``op_wen`` and
``op_out``) are also captured straight from the ports, through about four
gates, by the read registers of the banks, so that read A is sampled one cycle
before the column edge (Nilgiri-PIM Specification, section 9.1).

==================  ===  ====  =====  ===================================================
Port                Dir  Bits  Edge   Function
==================  ===  ====  =====  ===================================================
``clk``             in   1     south  core clock
``rst_n``           in   1     south  synchronous reset, registered by the top
``op_valid``        in   1     south  an operation, one cycle
``op_raddr_a``      in   6     south  read A entry (multiplicand)
``op_raddr_b``      in   6     south  read B entry (addend or WR source)
``op_a_sel``        in   2     south  multiplicand: 0 VRF, 1 scalar, 2 +1.0
``op_b_sel``        in   2     south  addend: 0 VRF, 1 scalar, 2 -0
``op_scalar_a``     in   3     south  scalar register of the multiplicand
``op_scalar_b``     in   3     south  scalar register of the addend
``op_x_zero``       in   1     south  column replaced by -0 (WR)
``op_waddr``        in   6     south  destination entry
``op_wen``          in   1     south  operation writes the VRF
``op_out``          in   1     south  operation drives the write data (WR)
``op_lds``          in   1     south  load the scalar registers from the column
``op_enable``       in   1     south  partition enable (command mask bit p)
``op_bist``         in   1     south  MBIST owns the macros, level for the whole run
``op_bist_write``   in   1     south  BIST write access
``op_bist_read``    in   1     south  BIST read and compare access
``op_bist_addr``    in   6     south  BIST word address
``op_bist_data``    in   1     south  background bit, write data or expected data
``op_bist_clear``   in   1     south  clear fail and done bits, before the first access
``op_bist_end``     in   1     south  set done after the last compare
``col_in_data``     in   256   north  column
``col_out_data``    out  256   north  write data
``col_out_valid``   out  1     north  write data valid, one cycle
``bist_fail``       out  4     south  sticky fail bit of macro m
``bist_done``       out  1     south  run complete
``test_mode``       in   1     south  test clocking
``scan_en``         in   1     south  scan shift, clock gate test enable
``scan_in``         in   9     south  chain inputs
``scan_out``        out  9     south  chain outputs, tied to 0 in the RTL
==================  ===  ====  =====  ===================================================

An operation with ``op_out``, ``op_wen`` and ``op_lds`` at 0 is a NOP. In a BIST
run the controller sends at most one access per cycle to word
``op_bist_addr`` of all four macros. A write stores ``op_bist_data``
replicated to 64 bits, and a read compares all 64 bits with it. A read sent
one cycle after a write to the same word sees the written data.

Command port
============

Command format
--------------

A command is sampled at a rising edge of ``clk`` with ``cmd_valid`` high. Its
fields are given in the following table.

=======  ============  ======================================================
Bits     Field         Meaning
=======  ============  ======================================================
[0]      jump          1 for a jump, which sets pc to the target and starts
                       no operation, 0 for a step, which executes the
                       instruction at pc
[5:1]    target        jump target
[13:6]   enable        bit p enables VRF and scalar writes and
                       ``col_out_valid[p]`` in partition p
[63:14]  reserved      ignored (the channel controller's address fields)
=======  ============  ======================================================

Timing
------

The cycle offsets of a step command sampled at edge n are given in the
following table. The offsets do not depend on the spacing.

===========================================================  ====================================
Event                                                        Edge
===========================================================  ====================================
command sampled                                              n
operation captured by the partitions                         n+2
column sampled at ``col_in_data``                            n+4
last part written into the VRF                               n+9+P (5+P after the column)
``col_out_valid`` and ``col_out_data`` sampled (WR)          n+9+P (n+11 at 8 lanes, n+13 at 4)
earliest next command that is accepted                       n+P
===========================================================  ====================================

The column must be on ``col_in_data`` in the cycle sampled by edge n+4. It is
not used by a jump, NOP or WR, and those cycles may carry any value. For an
enabled WR, ``col_out_valid[p]`` is high for the one cycle sampled at n+9+P
and ``col_out_data[256p+255:256p]`` holds the entry in that cycle. The slice
of an enabled partition changes only at edges n+9 to n+8+P of a WR, one part
at each edge. A WR cut off by ``rst_n`` may leave some of its parts there
without a pulse. A disabled partition keeps ``col_out_valid[p]`` low and its
slice of ``col_out_data`` at its last value, which is undefined until the
first enabled WR.

Spacing and hazards
-------------------

A command sampled less than P cycles after the previous accepted command is
dropped. It is not executed, pc does not change and the sticky SPACING bit is
set. Jumps follow the same rule, and a jump that is not dropped counts as an
accepted command. A dropped command is not an accepted command, so the next one
is measured from the last accepted command. While an MBIST run is in progress
no spacing check is made (section 6).

When LANES is 8, the sticky HAZARD bit is set by an accepted command whose
operation reads a VRF multiplicand (MUL, MAD or ACC with a_scalar 0) and which
is sampled 2 or 3 cycles after an accepted command whose operation writes the
VRF (LD, ADD, MUL, MAD or ACC) with its dst equal to srca. The enable masks play
no part. The command is executed with the value of the entry before the
earlier command (specification, section 3.3). At 4 lanes HAZARD is never set.

A command sampled at edge n sets its STATUS bit, counts in DROP_COUNT and
steps pc at edge n+1.

Microcode
=========

Instruction format
------------------

The microcode store holds 32 instructions of 32 bits. The following table
gives the fields of an instruction.

=========  ===========  ===============================================================
Bits       Field        Meaning
=========  ===========  ===============================================================
[2:0]      opcode       operation (section 3.2)
[8:3]      dst          destination entry (LD, ADD, MUL, MAD, ACC)
[14:9]     srca         multiplicand entry, or scalar register [11:9] when a_scalar is 1
[20:15]    srcb         addend entry, or scalar register [17:15] when b_scalar is 1,
                        or the entry sent by WR
[21]       a_scalar     multiplicand from a scalar register (MUL, MAD, ACC)
[22]       b_scalar     addend from a scalar register (ADD, MAD)
[23]       end          pc returns to LOOP_START after this instruction
[31:24]    reserved     stored and read back, no effect
=========  ===========  ===============================================================

Operation codes
---------------

The operation codes are listed in the following table. Fields that an
operation does not name are ignored. The operand rules and the arithmetic are
given in the Nilgiri-PIM Specification, section 2.

====  ====  ===================================  ===============================================
Code  Op    Fields used                          Effect in each enabled partition
====  ====  ===================================  ===============================================
0     NOP   end                                  none
1     LD    dst, end                             VRF[dst] = column
2     ADD   dst, srcb, b_scalar, end             VRF[dst] = column + b
3     MUL   dst, srca, a_scalar, end             VRF[dst] = column * a
4     MAD   dst, srca, srcb, a_scalar,           VRF[dst] = column * a + b
            b_scalar, end
5     ACC   dst, srca, a_scalar, end             VRF[dst] = column * a + VRF[dst]
6     LDS   end                                  scalar register s = column value s, s = 0 to 7
7     WR    srcb, end                            write data = VRF[srcb]
====  ====  ===================================  ===============================================

Sequencing
----------

A step executes the instruction at pc. After it the program counter becomes
CTRL.LOOP_START if the instruction's end bit is 1, and pc+1 otherwise, with 0
following 31. A jump
sets pc to its target. ``rst_n`` sets pc to 0. The sequencer reads the
instruction and LOOP_START at edge n+1, so a command sampled at edge n uses a
value written at an edge up to n and not one written later.

Registers
=========

Transfers
---------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. AWREADY and
WREADY are high whenever their channel is not holding an address or data, and
ARREADY is high whenever no read is in progress, so an access in the first
cycle after reset is accepted. The write address and data may arrive in either
order or together, and each is held until both are present. The slave takes
one write and one read at a time, and a read and a write are independent and
can complete in the same cycle. The protection inputs are not used.

The register is written at the first ``axi_clk`` edge at which both the
address and the data are held and no write response is pending, and BVALID
rises at that same edge. When both handshakes take place at edge k, the
register is written and BVALID rises at edge k+1. A response is pending up to
and including the edge of its B handshake, so a write held at that edge is
written one edge later.

The read address is registered at the edge of the AR handshake, and the
addressed register is selected from it in the following cycle. When the AR
handshake takes place at edge k, the read data is captured from the register
values before edge k+1, and RVALID rises at edge k+1. A read is in progress
from edge k until the R handshake, which is at edge k+2 at the earliest, and
ARREADY returns after it. Back-to-back reads are therefore accepted at most
once every three ``axi_clk`` cycles. A read whose data is captured at
``axi_clk`` edge E returns the ``clk`` domain state after ``clk`` edge E-1.

A write that clears STATUS bits or DROP_COUNT at ``axi_clk`` edge E takes
effect at ``clk`` edge E+1. A command sampled at edge E or later leaves the bit
that it sets at 1, because set wins over clear, and a command dropped for MBIST
at edge E or later is counted after the clear.

Address bits [1:0] are ignored. UCODE honours every byte strobe. CTRL and
STATUS act only when WSTRB[0] is set. Any write to DROP_COUNT clears it,
whatever its data and strobes. A write to INFO is ignored and answered with
OKAY. Reserved and read-only bits read as listed below, writes to them are
ignored, and a mapped address answers OKAY. Every address outside the map
answers SLVERR.

Register map
------------

The registers are listed in the following table. STATUS and DROP_COUNT belong
to the ``clk`` domain and are reset by ``rst_n``. The microcode store and CTRL
belong to the ``axi_clk`` domain.

===============  ===========  ===================  ==============  =====================================
Address          Register     Access               Reset           Content
===============  ===========  ===================  ==============  =====================================
0x000 to 0x07C   UCODE[i]     RW, byte strobes     none            instruction i at 4i
0x100            CTRL         RW                   0 (axi_rst_n)   [4:0] LOOP_START, [31:5] read 0
0x104            STATUS       RW1C and RO          0 (rst_n)       see the next table
0x108            DROP_COUNT   RO, write clears     0 (rst_n)       [15:0] commands dropped during MBIST,
                                                                   saturating at 0xFFFF, [31:16] read 0
0x10C            INFO         RO                   constant        [3:0] LANES, [7:4] partitions (8)
other            none         none                 none            read 0 with SLVERR, write ignored
                                                                   with SLVERR
===============  ===========  ===================  ==============  =====================================

The UCODE words are undefined until written. INFO reads 0x00000088 with 8
lanes and 0x00000084 with 4. The fields of STATUS are given in the following
table. Its other bits read 0.

=======  ============  ======  ==============================================================
Bits     Field         Access  Set by
=======  ============  ======  ==============================================================
[0]      HAZARD        RW1C    multiplicand read 2 or 3 cycles after its write (section 2.3)
[1]      SPACING       RW1C    command dropped for spacing
[2]      BIST_DROP     RW1C    command dropped during an MBIST run
[12:8]   PC            RO      the program counter
[16]     BIST_BUSY     RO      MBIST run in progress
=======  ============  ======  ==============================================================

JTAG TAP
========

Instructions
------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register that captures 0001. Data registers shift least significant bit first.
``trst_n`` resets the TAP without ``tck`` and selects IDCODE. The instruction
and data registers are updated on the rising edge of ``tck`` that leaves
Update-IR or Update-DR, half a cycle after the falling edge that the standard
names. TDO is 0 outside the Shift-IR and Shift-DR states. The instructions are
listed in the following table.

===========================  ============  =====  ==========================================
IR                           Instruction   Bits   Data register
===========================  ============  =====  ==========================================
0001                         IDCODE        32     0x10001001, selected after reset
1000                         MBIST_CTRL    1      START, read and write
1001                         MBIST_STATUS  34     FAIL, DONE and BUSY, read only
0000, 1111 and all others    BYPASS        1      captures 0
===========================  ============  =====  ==========================================

Data registers
--------------

The fields of the IDCODE register are given in the following table.

=========  ============  =======
Bits       Field         Value
=========  ============  =======
[31:28]    version       0x1
[27:12]    part number   0x0001
[11:1]     manufacturer  0x000
[0]        fixed         1
=========  ============  =======

MBIST_CTRL holds the single bit START. Capture-DR loads the current START,
Update-DR writes it, and ``trst_n`` and the Test-Logic-Reset state clear it.
The fields of MBIST_STATUS are given in the following table. It shifts out
least significant bit first, and Update-DR has no effect on it.

=========  ======  ===============================================================
Bits       Field   Meaning
=========  ======  ===============================================================
[31:0]     FAIL    bit 4p+m: macro m of partition p failed, captured only while
                   DONE is 1 and read as 0 otherwise
[32]       DONE    the last run has finished
[33]       BUSY    a run is in progress
=========  ======  ===============================================================

Running MBIST
-------------

A run starts when a rising edge of START reaches the ``clk`` domain through its
synchronizer while ``rst_n`` is released. It is written as START = 1 after START
= 0. The run tests all 32 macros with March C- in 640 accesses and sets DONE
within 5,000 ``clk`` cycles of its start (Nilgiri-PIM Specification, section
8.2). BUSY and STATUS.BIST_BUSY are 1 while it runs. DONE and BUSY reach the TAP
through a two-stage synchronizer.

The 5,000-cycle limit is 5.6 us, which is 278 ``tck`` cycles. A capture of
MBIST_STATUS made at least 300 ``tck`` cycles after the Update-DR that set
START therefore shows the result of that run. A set FAIL bit names its macro.
A run overwrites the VRF and keeps the scalar registers, and a passing run
leaves every VRF entry at +0.

Where requests meet
===================

The outcome of each case in which two requests meet on one resource is given
in the following table. Spacing is counted in ``clk`` cycles between the edges
that sample two commands.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - AXI write to the UCODE word or CTRL that the sequencer reads
     - A command sampled at edge n uses the new value if the register was
       written at an edge up to n, and the old value otherwise.
   * - AXI read of a register whose data is captured at the edge at which a
       write changes it
     - The read returns the value before the write. This includes a read and
       a write whose handshakes all take place at one edge.
   * - AXI read of a register written at the edge of its AR handshake
     - The read returns the written value.
   * - AXI read of STATUS, PC or DROP_COUNT whose data is captured at the
       edge at which it changes
     - The read returns the value before that edge.
   * - STATUS clear written at ``axi_clk`` edge E and a command sampled at
       edge E or later that sets the bit
     - The bit stays set.
   * - DROP_COUNT written at ``axi_clk`` edge E and a command dropped for MBIST
       at edge E
     - The count becomes 1.
   * - Command less than P cycles after the previous accepted command
     - Dropped, pc unchanged, SPACING set (section 2.3).
   * - Multiplicand read of an entry written by an earlier command still in
       flight
     - At 8 lanes and spacing 2 or 3, the value before the earlier command,
       and HAZARD is set. At spacing 4 or more, and always at 4 lanes, the
       new value.
   * - Addend, accumulate or WR read of an entry written by an earlier command
       still in flight
     - The new value at all accepted spacings. At spacing 2 the addend comes
       from the A2 to A1 loop.
   * - Two commands in flight writing the same entry
     - The entry ends with the later command's result.
   * - Scalar register read after an LDS
     - Commands accepted after the LDS use the new value, and earlier ones
       the old value.
   * - Command sampled at an edge after which BIST_BUSY is 1
     - Dropped, pc unchanged, DROP_COUNT incremented, BIST_DROP set. No
       spacing check is made during the run, and DROP_COUNT counts only these
       drops.
   * - MBIST started while commands are in flight
     - Commands accepted before BIST_BUSY rises complete normally, because
       the run waits 16 drain cycles before it takes the macros. The March
       elements then overwrite their results.
   * - START rising while a run is in progress
     - Ignored. The run continues.
   * - START rising while ``rst_n`` is low
     - Never acted on, also after release, except that a START that rises in
       the last ``clk`` cycle before ``rst_n`` rises (two cycles if either
       changes inside the setup window) may start a run. Otherwise START must
       be written to 0 and then to 1.
   * - ``rst_n`` falling during a run
     - The run stops, DONE, BUSY and FAIL are cleared and the VRF contents are
       undefined. The stopped run does not resume on release.
   * - Column input and write data in the same cycle
     - Independent.

Resets at the ports
===================

The effect of each reset at the ports is given in the following table. A reset
of one domain leaves the other domains running. The contents cleared and kept
by each reset are listed in the Nilgiri-PIM Specification, section 6.

.. list-table::
   :header-rows: 1
   :widths: 13 20 34 33

   * - Pin
     - Minimum length
     - During reset
     - After release
   * - ``rst_n``
     - low at 2 consecutive ``clk`` edges
     - Commands are ignored, and ``col_out_valid`` pulses no more after the
       last pulse that the Nilgiri-PIM Specification, section 6, lets take
       place. STATUS and DROP_COUNT take their reset values and AXI reads
       show them as that section gives, and writes to them have no effect.
       Commands in flight are abandoned. A command sampled at the 1st ``clk``
       edge after the pin falls is still launched, and the partitions enter
       reset two edges after the top, so that command can be cut off partway.
     - A command sampled at the 1st or 2nd ``clk`` edge after the pin rises is
       ignored, one at the 3rd is executed when the pin rose outside the setup
       window, and every command from the 4th edge on is executed. The first
       accepted command has no spacing limit.
   * - ``axi_rst_n``
     - low at 2 consecutive ``axi_clk`` edges
     - AWREADY, WREADY, ARREADY, BVALID and RVALID are 0. Commands keep
       executing, with LOOP_START 0 from the edge that the Nilgiri-PIM
       Specification, section 6, gives. A write accepted at the last edge before
       reset may or may not be performed and gets no response. A read whose R
       handshake has not taken place by that edge gets no response.
     - The first access is accepted at the 3rd ``axi_clk`` edge after the pin
       rises, or at the 4th if the pin changed inside the setup window.
   * - ``trst_n``
     - 5 ns, no ``tck`` edge needed
     - The TAP is in Test-Logic-Reset with IDCODE selected and START 0. A run
       in progress continues.
     - The TAP follows ``tms`` from Test-Logic-Reset.

The domain enters reset at the 2nd rising edge of its clock after the pin
falls, or at the 3rd if the pin changed inside the setup window. Transfers
complete normally up to and including that edge, and no handshake is offered
or accepted after it.
