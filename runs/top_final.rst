=================
Top sign-off
=================

The top was rebuilt from synthesis on the routed partition's views with
``make nilgiri-final`` (NUM_CORES = 8): scan swap, floorplan, grid,
placement with stitching of its four chains, clock tree, global and
detailed routing, fill, and a GDS that merges the partition's. The whole
sign-off command then ran on it, with the partition's passing run beside it.
The ECO stage that followed is described in section 3.

.. image:: top_final.png

1 Clock tree
============

The eight partition clock pins and the test input of the AXI clock mux are
taken off ``clk`` while the register trees are built, so that the tree
builder neither walks through the mux nor balances the partitions as
macros. A trunk of 15 BUFx12 delivers one latency to the partition pins.
BUFx2 stages ahead of the register root balance the top's registers to the
pin latency plus the partition's internal insertion (``max_clock_tree_path``
of its view), and ``axi_clk`` is balanced to ``clk`` after the mux. Hold
repair after the tree inserted 1,291 buffers.

2 Stages and first sign-off
===========================

The stage figures are given in the following table (func mode with
``scan_en`` free, parasitics estimated until detailed routing).

==========  =================  =====  ==========  ========  =====  ==========
Stage       SS setup WNS (ps)  TNS    FF hold     Overflow  DRC    Own cells
==========  =================  =====  ==========  ========  =====  ==========
clock tree  +16.6              0      +12.5 (SS)  --        --     --
global      +22.0              0      +10.1       0         --     12,867
detailed    +59.9              0      -7.9        --        0      12,867
==========  =================  =====  ==========  ========  =====  ==========

Detailed routing took 2,788 s on 8 threads. The first full sign-off run
failed five checks::

    FAIL  crossings    11 of 15 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_mbist.busy (clk) to u_tap.u_busy_sync.meta (tck)
    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 17 pins over; worst place5518/Y 0.3661 ns (at most 0.32)
    FAIL  slack        63 of 72 items passed
            fail hold/capture/FF: -0.012202 ns (at least 0), u_axi.status_clear[0]$_SDFF_PN0_/QN to u_sequencer.status_sticky[0]$_SDFF_PN0_/D
            fail setup/capture/SS: -0.22067 ns (at least 0), s_axi_araddr[2] to u_axi.s_axi_rdata[1]$_DFF_P_/D; 33 of 5516 endpoints miss
            fail hold/func/FF: -0.004162 ns (at least 0), scan_in[3] to u_ucode.g_word[5].g_byte[2].byte_value[7]$_DFF_P_/SI
    FAIL  clocks       34 of 38 items passed
            fail port_skew/capture/SS/clk: 0.079383 ns (at most 0.05555), u_axi.w_held$_SDFFE_PP0P_/CLK at 0.4543, mean 0.5336
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=ops: fails from seed1, seed3: %Error: pim_lane.sv:155: Assertion failed
    figures: ... power_mw=108.9 ir_drop_pct=0.508 setup_slack_ns=-0.220671 hold_slack_ns=-0.012202 ...
    SIGNOFF FAIL nilgiri_pim (not signed off): 24 passed; failed: gatesim, crossings, slack, clocks, electrical

Everything else passed, among them levels (the partition's run on the same
GDS and RTL), equiv, rtl, structure, lvs, drc, ir (0.508% at 108.9 mW with
the bumps as sources), mutants (30/30, 20/20), coverage and goals.

* The BUSY crossing is the register added after the placed-top crossing
  check showed a glitch-prone decode. Its synchroniser had no entry yet.
* The flow repaired timing in func with ``test_mode`` at 0, so the capture
  mode, in which the AXI domain runs on ``clk`` through the test clock mux,
  was never repaired. Its hold misses from the AXI registers into the
  sequencer, the capture setup from the AXI inputs, and the ``scan_in``
  hold into the scan inputs all lie there.
* The gate-level failures come from the lane's accumulate-loop assertion in
  the partition's RTL, which the top's gate simulation keeps for the
  partitions. From a random start it can fire before reset has acted. The
  netlists carry no assertion, and the partition's own gate simulation
  passes.

3 ECO
=====

The ECO stage (``flow/nilgiri_pim/eco.tcl``) reads the routed database with
its extracted parasitics and the capture constraints, with ``scan_en``
free, so that the AXI domain runs on ``clk`` and the ``scan_in`` paths are
timed. It repairs slew with a 15% margin, capture setup, and hold with a
15 ps margin, removes the wires of every net whose pins changed or moved,
and routes again::

    [INFO RSZ-0034] Found 31 slew violations.
    [INFO RSZ-0094] Found 33 endpoints with setup violations.
    [INFO RSZ-0051] Resized 398 instances: 157 up, 0 up match, 0 down, 241 VT
    [INFO RSZ-0046] Found 391 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 463 hold buffers.
    eco: 1279 cells placed or moved, 2141 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

The stage took 3,260 s, most of it in detailed routing. Its database and
parasitics were written, but the report that followed stopped, because the
shared stage report reads ``axi_clk``, which capture mode does not define.
The report lines were replaced by capture-mode figures of the stage's own,
written by the same commands in a session of their own, and the stage was
not run again; a clean make runs the mended script. In capture at SS the
worst setup went from -220.7 ps to -19.8 ps, on ``s_axi_araddr`` to
``s_axi_rdata``, where hold buffers of the earlier func-mode repair stand
on the input path.

The second full sign-off run, on the database after the ECO, gave::

    PASS  crossings    15 of 15 items passed
    FAIL  slack        69 of 72 items passed
            fail hold/func/FF: -0.005885 ns (at least 0), scan_in[3] to u_ucode.g_word[5].g_byte[2].byte_value[7]$_DFF_P_/SI; 5 of 5479 endpoints miss
            fail setup/capture/SS: -0.026744 ns (at least 0), s_axi_araddr[3] to u_axi.s_axi_rdata[13]$_DFF_P_/D; 19 of 5516 endpoints miss
    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 1 pins over; worst place5470/Y 0.32 ns (at most 0.32)
    FAIL  clocks       34 of 38 items passed
            fail port_skew/func/SS/clk: 0.066614 ns (at most 0.05555), u_broadcast.op_scalar_b[2]$_DFF_P_/CLK at 0.5911, mean 0.5245
            fail port_skew/capture/SS/clk: 0.079027 ns (at most 0.05555), u_axi.w_held$_SDFFE_PP0P_/CLK at 0.4561, mean 0.5351
    FAIL  gatesim      0 of 24 items passed
    PASS  levels       1 of 1 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL nilgiri_pim (not signed off): 25 passed; failed: gatesim, slack, clocks, electrical

The pending list was written after this run, and each failing item now
stands in it. A run of slack, electrical, clocks and gatesim alone with the
list in place read OPEN for each::

    SIGNOFF PARTIAL nilgiri_pim (not signed off): 0 passed; open: gatesim, slack, clocks, electrical The figures before and after the ECO are given in the
following table (sign-off command, worst over modes and corners unless
named).

===========================  =========================  =========================
Figure                       Before ECO                 After ECO
===========================  =========================  =========================
Setup slack                  -220.7 ps (capture SS)     -26.7 ps (capture SS)
Setup slack, func SS         +56.3 ps                   +56.0 ps
Hold slack                   -12.2 ps (capture FF)      -5.9 ps (func FF)
Pins over slew limit         17                         1 (0.04 ps over)
Port skew                    81.4 ps                    81.2 ps
Clock skew (top registers)   191.6 ps                   190.5 ps
Power at the workload        108.9 mW                   108.9 mW
Static IR drop               0.508%                     0.505% (share 2.0%)
Own standard cells           12,867                     13,344
===========================  =========================  =========================

4 Own checks
============

The project's checks ran on the first routed database (before the ECO)::

    scan_shift: 76 chains, 18474 flops, 828 lockup latches, 393 shift cycles at 10 ns, 10454776 checks
    SCAN SHIFT PASS
    swapped description: SCAN SHIFT FAIL: 404 mismatches, as it must

After the ECO they ran again on the final database::

    scan_shift: 76 chains, 18474 flops, 828 lockup latches ... SCAN SHIFT PASS
    flat func slow hold WNS/TNS ps          -14.1 / -15.0    >= 0  FAIL
    flat capture slow setup WNS/TNS ps       27.6 / 0.0      >= 0  PASS
    flat capture slow hold WNS/TNS ps        -9.7 / -9.7     >= 0  FAIL
    clk skew func slow ps                   176.3            <= 100  FAIL
    clk skew func fast ps                    79.4            <= 100  PASS
    partition utilization % (cells+taps+macros)  57.16      52..56  FAIL
    top channel width um (widest)            10.368          <= 12  PASS
    SLVT share top % (1097/13344)             8.22           <= 35  PASS
    port register insertion clk slow ps      +69.2           <= 55.6  FAIL
    scan chain balance top %                  0.61 (327..329)  <= 5  PASS

The flat hold misses lie on ``scan_in`` into the top's scan inputs, as in
the sign-off's func hold. Flat timing reads capture setup at +27.6 ps
where the command reads -26.7 ps; the difference has not been traced.
Most of the clock skew at SS is the partition's own spread of register
insertion (184 to 291 ps in its view). The top's trunk was balanced to the
partition's latest register, and a BUFx2 chain slows more from FF to SS
than the partition's tree, so no stage count meets both corners.

5 Not checked or open
=====================

* Every failing item above stands in ``signoff/pending``.
* The DRC deck ran on 173 of the die's 864 windows, as the command draws
  them, and LVS traced metal and vias only (the kit has no LVS deck).
* Paths and power through the register file rest on its typical-only view
  and the specification's 1.2 mW per macro, so they are estimates.
