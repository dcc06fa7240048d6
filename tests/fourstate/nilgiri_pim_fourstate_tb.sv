// ============================================================================
// nilgiri_pim_fourstate_tb.sv  --  Unknown control outputs after reset, top
// ============================================================================

`timescale 1ns/1ps

module nilgiri_pim_fourstate_tb;
  import pim_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real         CLOCK_LOW_NS     = 0.556;
  localparam real         CLOCK_HIGH_NS    = 0.555;
  localparam real         AXI_CLOCK_LAG_NS = 0.040;
  localparam real         TCK_HALF_NS      = 10.0;
  localparam real         TCK_PHASE_NS     = 2.0;
  localparam real         RESET_START_NS   = 0.1;
  localparam real         TRST_LOW_NS      = 5.0;
  localparam real         WATCHDOG_NS      = 20_000.0;

  localparam int          COLUMN_DELAY     = 4;
  localparam int          COMMAND_SPACING  = 4;
  localparam int          OUTPUT_DELAY     = 9 + PARTS;

  localparam logic [31:0] IDCODE           = 32'h1000_1001;
  localparam logic [11:0] CTRL_ADDR        = 12'h100;
  localparam logic [11:0] STATUS_ADDR      = 12'h104;
  localparam logic [11:0] DROP_COUNT_ADDR  = 12'h108;
  localparam logic [11:0] INFO_ADDR        = 12'h10C;
  localparam logic [11:0] UNMAPPED_ADDR    = 12'h200;
  localparam logic [31:0] INFO_VALUE       = {24'h0, 4'(PARTITIONS), 4'(LANES)};

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;
  logic tck       = 1'b0;
  logic rst_n     = 1'b1;
  logic axi_rst_n = 1'b1;
  logic trst_n    = 1'b1;

  int   clock_edge     = 0;
  int   axi_clock_edge = 0;

  initial begin
    forever begin
      #(CLOCK_LOW_NS);
      clk = 1'b1;
      #(CLOCK_HIGH_NS);
      clk = 1'b0;
    end
  end

  // axi_clk is clk divided by two outside the block, so it lags clk.
  always @(posedge clk) begin
    clock_edge = clock_edge + 1;
    #(AXI_CLOCK_LAG_NS);
    axi_clk = ~axi_clk;
  end

  always @(posedge axi_clk) begin
    axi_clock_edge = axi_clock_edge + 1;
  end

  // tck rises inside the trst_n pulse
  initial begin
    #(TCK_PHASE_NS);
    forever begin
      tck = ~tck;
      #(TCK_HALF_NS);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          cmd_valid   = 1'b0;
  logic [63:0]   cmd_data    = '0;
  logic [2047:0] col_in_data = '0;
  wire  [2047:0] col_out_data;
  wire  [7:0]    col_out_valid;

  logic          awvalid = 1'b0;
  wire           awready;
  logic [11:0]   awaddr  = '0;
  logic          wvalid  = 1'b0;
  wire           wready;
  logic [31:0]   wdata   = '0;
  logic [3:0]    wstrb   = '0;
  wire           bvalid;
  logic          bready  = 1'b0;
  wire  [1:0]    bresp;
  logic          arvalid = 1'b0;
  wire           arready;
  logic [11:0]   araddr  = '0;
  wire           rvalid;
  logic          rready  = 1'b0;
  wire  [31:0]   rdata;
  wire  [1:0]    rresp;

  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  wire           tdo;

  wire  [75:0]   scan_out;

  nilgiri_pim dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .col_in_data   (col_in_data),
    .col_out_data  (col_out_data),
    .col_out_valid (col_out_valid),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int error_count     = 0;
  int samples         = 0;
  bit core_checks     = 1'b0;
  bit axi_checks      = 1'b0;
  bit tap_checks      = 1'b0;
  int core_start_edge = 0;
  int axi_start_edge  = 0;

  // Check windows. trst_n clears the TAP at once. The registered resets act
  // from the third edge of their clocks and reach the partitions two clk
  // edges later, so checks start after clk edge 5 and axi_clk edge 3.
  initial begin
    @(negedge trst_n);
    #(0.001);
    tap_checks = 1'b1;
  end

  initial begin
    wait (clock_edge >= 5);
    @(negedge clk);
    core_start_edge = clock_edge;
    core_checks     = 1'b1;
  end

  initial begin
    wait (axi_clock_edge >= 3);
    @(negedge axi_clk);
    axi_start_edge = axi_clock_edge;
    axi_checks     = 1'b1;
  end

  task report_error(input string message);
    begin
      error_count = error_count + 1;
      if (error_count <= 20) begin
        $display("ERROR at %0.3f ns (clk edge %0d): %s", $realtime, clock_edge, message);
      end
    end
  endtask

  // Control outputs are checked in every cycle: col_out_valid, the AXI
  // READY, VALID and RESP signals, and tdo. col_out_data and s_axi_rdata come
  // from registers without reset, so they are judged only where col_out_valid
  // or RVALID qualifies them. scan_out is tied to 0 in the RTL and is checked
  // with the control outputs. An XOR over a vector is X whenever one of its
  // bits is X or Z.
  always @(negedge clk) begin
    if (core_checks) begin
      samples = samples + 1;
      if (^col_out_valid === 1'bx) begin
        report_error($sformatf("col_out_valid %b", col_out_valid));
      end
      if (^scan_out === 1'bx) begin
        report_error("scan_out unknown");
      end
    end
    if (axi_checks) begin
      if (^{awready, wready, bvalid, bresp, arready, rvalid, rresp} === 1'bx) begin
        report_error($sformatf("AXI awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                               awready, wready, bvalid, bresp, arready, rvalid, rresp));
      end
    end
    if (tap_checks && ^tdo === 1'bx) begin
      report_error($sformatf("tdo %b", tdo));
    end
  end

  int outputs_seen = 0;

  always @(negedge clk) begin
    if (core_checks && col_out_valid != 8'h00) begin
      outputs_seen = outputs_seen + 1;
      for (int p = 0; p < 8; p++) begin
        if (col_out_valid[p] && ^col_out_data[256 * p +: 256] === 1'bx) begin
          report_error($sformatf("col_out_data of partition %0d unknown at its valid", p));
        end
      end
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  localparam int SLOTS = 64;

  int            last_command_edge = 0;
  logic [2047:0] column_slot [SLOTS];
  bit            column_due  [SLOTS];

  initial begin
    for (int i = 0; i < SLOTS; i++) begin
      column_due[i] = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (column_due[(clock_edge + 1) % SLOTS]) begin
      col_in_data = column_slot[(clock_edge + 1) % SLOTS];
      column_due[(clock_edge + 1) % SLOTS] = 1'b0;
    end else begin
      col_in_data = '0;
    end
  end

  // Returns at the falling edge after the command edge. The column is
  // driven in the cycle sampled four edges later.
  task send_command(input logic [63:0] data, input logic [2047:0] column, input int gap);
    int command_edge;
    begin
      if (clk) begin
        @(negedge clk);
      end
      command_edge = last_command_edge + gap;
      if (command_edge < clock_edge + 1) begin
        command_edge = clock_edge + 1;
      end
      while (clock_edge + 1 < command_edge) begin
        @(negedge clk);
      end
      column_slot[(command_edge + COLUMN_DELAY) % SLOTS] = column;
      column_due[(command_edge + COLUMN_DELAY) % SLOTS]  = 1'b1;
      cmd_valid = 1'b1;
      cmd_data  = data;
      @(negedge clk);
      cmd_valid = 1'b0;
      cmd_data  = '0;
      last_command_edge = command_edge;
    end
  endtask

  function logic [63:0] step(input logic [7:0] mask);
    step = {50'd0, mask, 6'd0};
  endfunction

  function logic [63:0] jump(input logic [4:0] target);
    jump = {50'd0, 8'h00, target, 1'b1};
  endfunction

  // Sixteen FP16 values per partition, all normal numbers
  function logic [2047:0] column_of(input int seed);
    logic [2047:0] column;
    begin
      for (int i = 0; i < 128; i++) begin
        column[16 * i +: 16] = {1'b0, 5'd12 + 5'((i + seed) % 6), 10'((37 * i + 11 * seed) % 1024)};
      end
      column_of = column;
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  localparam int AXI_TIMEOUT = 64;

  // The master drives and samples at the falling edge of axi_clk. A valid
  // and ready both high there complete at the next rising edge.
  task axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    int waited;
    bit address_taken;
    bit data_taken;
    begin
      @(negedge axi_clk);
      awvalid = 1'b1;
      awaddr  = addr;
      wvalid  = 1'b1;
      wdata   = data;
      wstrb   = 4'hF;
      bready  = 1'b1;
      waited  = 0;
      while ((awvalid || wvalid) && waited < AXI_TIMEOUT) begin
        address_taken = awvalid && awready === 1'b1;
        data_taken    = wvalid && wready === 1'b1;
        @(negedge axi_clk);
        if (address_taken) begin
          awvalid = 1'b0;
        end
        if (data_taken) begin
          wvalid = 1'b0;
        end
        waited = waited + 1;
      end
      while (bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
        @(negedge axi_clk);
        waited = waited + 1;
      end
      resp = bresp;
      @(negedge axi_clk);
      bready  = 1'b0;
      awvalid = 1'b0;
      wvalid  = 1'b0;
      if (waited >= AXI_TIMEOUT) begin
        report_error($sformatf("AXI write to %03h got no response", addr));
      end
    end
  endtask

  task axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    bit address_taken;
    begin
      @(negedge axi_clk);
      arvalid = 1'b1;
      araddr  = addr;
      rready  = 1'b1;
      waited  = 0;
      while (arvalid && waited < AXI_TIMEOUT) begin
        address_taken = arready === 1'b1;
        @(negedge axi_clk);
        if (address_taken) begin
          arvalid = 1'b0;
        end
        waited = waited + 1;
      end
      while (rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
        @(negedge axi_clk);
        waited = waited + 1;
      end
      data = rdata;
      resp = rresp;
      @(negedge axi_clk);
      rready = 1'b0;
      if (waited >= AXI_TIMEOUT) begin
        report_error($sformatf("AXI read of %03h got no response", addr));
      end else if (^data === 1'bx) begin
        report_error($sformatf("AXI read of %03h returned %08h with RVALID", addr, data));
      end
    end
  endtask

  task register_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    begin
      axi_write(addr, data, resp);
      if (resp !== 2'b00) begin
        report_error($sformatf("AXI write to %03h: BRESP %b", addr, resp));
      end
    end
  endtask

  task expect_register(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    begin
      axi_read(addr, data, resp);
      if (data !== expected || resp !== expected_resp) begin
        report_error($sformatf("register %03h reads %08h/%b, expected %08h/%b", addr, data, resp,
                               expected, expected_resp));
      end
    end
  endtask

  // ==========================================================================
  // JTAG master
  // ==========================================================================

  // Drive at the falling edge of tck, sample TDO at the rising edge
  task tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      tdo_value = tdo;
      if (^tdo === 1'bx) begin
        report_error("tdo unknown while shifting");
      end
    end
  endtask

  task tap_scan_ir(input logic [3:0] instruction);
    logic ignored;
    begin
      tap_clock(1'b1, 1'b0, ignored);
      tap_clock(1'b1, 1'b0, ignored);
      tap_clock(1'b0, 1'b0, ignored);
      tap_clock(1'b0, 1'b0, ignored);
      for (int i = 0; i < 4; i++) begin
        tap_clock(i == 3, instruction[i], ignored);
      end
      tap_clock(1'b1, 1'b0, ignored);
      tap_clock(1'b0, 1'b0, ignored);
    end
  endtask

  task tap_scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic ignored;
    begin
      data_out = '0;
      tap_clock(1'b1, 1'b0, ignored);
      tap_clock(1'b0, 1'b0, ignored);
      tap_clock(1'b0, 1'b0, ignored);
      for (int i = 0; i < length; i++) begin
        tap_clock(i == length - 1, data_in[i], data_out[i]);
      end
      tap_clock(1'b1, 1'b0, ignored);
      tap_clock(1'b0, 1'b0, ignored);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Instruction: {reserved, end, b_scalar, a_scalar, srcb, srca, dst, op}
  function logic [31:0] instruction(input logic [2:0] op, input logic [5:0] dst, input logic [5:0] srca,
                                    input logic [5:0] srcb, input logic a_scalar, input logic b_scalar,
                                    input logic last);
    instruction = {8'h00, last, b_scalar, a_scalar, srcb, srca, dst, op};
  endfunction

  initial begin : main
    logic [63:0] data;
    logic [31:0] status;
    logic [1:0]  resp;
    int          bist_start_edge;

    // Minimum reset of every domain with all clocks running: rst_n for two
    // clk edges, axi_rst_n for two axi_clk edges, trst_n for 5 ns.
    #(RESET_START_NS);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    trst_n    = 1'b0;
    fork
      begin
        #(TRST_LOW_NS);
        trst_n = 1'b1;
      end
      begin
        @(posedge clk);
        @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(posedge axi_clk);
        @(posedge axi_clk);
        @(negedge axi_clk);
        axi_rst_n = 1'b1;
      end
    join
    wait (core_checks && axi_checks);
    $display("checks from clk edge %0d, axi_clk edge %0d and trst_n", core_start_edge, axi_start_edge);

    // Registers
    expect_register(INFO_ADDR, INFO_VALUE, 2'b00);
    expect_register(STATUS_ADDR, 32'h0, 2'b00);
    expect_register(UNMAPPED_ADDR, 32'h0, 2'b10);
    register_write(CTRL_ADDR, 32'd0);
    register_write(12'h000, instruction(OP_LD, 6'd5, 6'd0, 6'd0, 1'b0, 1'b0, 1'b0));
    register_write(12'h004, instruction(OP_WR, 6'd0, 6'd0, 6'd5, 1'b0, 1'b0, 1'b0));
    register_write(12'h008, instruction(OP_LDS, 6'd0, 6'd0, 6'd0, 1'b0, 1'b0, 1'b0));
    register_write(12'h00C, instruction(OP_MAD, 6'd6, 6'd5, 6'd2, 1'b0, 1'b1, 1'b0));
    register_write(12'h010, instruction(OP_ACC, 6'd6, 6'd1, 6'd0, 1'b1, 1'b0, 1'b0));
    register_write(12'h014, instruction(OP_WR, 6'd0, 6'd0, 6'd6, 1'b0, 1'b0, 1'b1));
    for (int i = 6; i < 32; i++) begin
      register_write(12'(4 * i), 32'h0);
    end

    // Commands: LD, WR, LDS, MAD, ACC, WR, then a jump and a step closer
    // than the spacing, which is dropped.
    last_command_edge = clock_edge + 2;
    for (int i = 0; i < 6; i++) begin
      send_command(step(8'hFF), column_of(i), COMMAND_SPACING + i % 2);
    end
    send_command(jump(5'd0), '0, COMMAND_SPACING);
    send_command(step(8'hFF), column_of(9), 1);
    send_command(step(8'h5A), column_of(7), COMMAND_SPACING);
    send_command(step(8'h5A), column_of(8), COMMAND_SPACING);
    repeat (OUTPUT_DELAY + 4) begin
      @(negedge clk);
    end
    if (outputs_seen != 3) begin
      report_error($sformatf("%0d col_out events, expected 3", outputs_seen));
    end
    expect_register(STATUS_ADDR, {19'd0, 5'd2, 5'd0, 3'b010}, 2'b00);
    expect_register(12'h00C, instruction(OP_MAD, 6'd6, 6'd5, 6'd2, 1'b0, 1'b1, 1'b0), 2'b00);

    // TAP registers, from Test-Logic-Reset
    tap_clock(1'b0, 1'b0, data[0]);
    tap_scan_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE) begin
      report_error($sformatf("IDCODE %08h", data[31:0]));
    end
    tap_scan_ir(4'b1001);
    tap_scan_dr(34, 64'h0, data);
    if (data[33:0] !== 34'h0) begin
      report_error($sformatf("MBIST_STATUS %09h before any run", data[33:0]));
    end

    // MBIST from the TAP, with one command dropped while it runs. The fail
    // register of the controller has no reset and is judged after the run.
    tap_scan_ir(4'b1000);
    tap_scan_dr(1, 64'h0, data);
    tap_scan_dr(1, 64'h1, data);
    bist_start_edge = clock_edge;
    status = '0;
    while (!status[16] && clock_edge - bist_start_edge < 200) begin
      axi_read(STATUS_ADDR, status, resp);
    end
    if (!status[16]) begin
      report_error("BIST_BUSY not seen after START");
    end
    send_command(step(8'hFF), column_of(10), COMMAND_SPACING);
    while (status[16] && clock_edge - bist_start_edge < 5000) begin
      axi_read(STATUS_ADDR, status, resp);
    end
    if (status[16]) begin
      report_error("MBIST still busy 5000 cycles after START");
    end
    expect_register(DROP_COUNT_ADDR, 32'd1, 2'b00);
    tap_scan_ir(4'b1001);
    tap_scan_dr(34, 64'h0, data);
    if (data[33:0] !== {2'b01, 32'h0}) begin
      report_error($sformatf("MBIST_STATUS %09h after a run", data[33:0]));
    end

    // Commands after the run: jump, LD and WR
    send_command(jump(5'd0), '0, COMMAND_SPACING);
    send_command(step(8'hFF), column_of(11), COMMAND_SPACING);
    send_command(step(8'hFF), column_of(12), COMMAND_SPACING);
    repeat (OUTPUT_DELAY + 4) begin
      @(negedge clk);
    end
    if (outputs_seen != 4) begin
      report_error($sformatf("%0d col_out events, expected 4", outputs_seen));
    end
    expect_register(STATUS_ADDR, {19'd0, 5'd2, 5'd0, 3'b110}, 2'b00);

    repeat (20) begin
      @(negedge clk);
    end
    $display("%0d clk cycles checked, %0d col_out events", samples, outputs_seen);
    if (error_count == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors", error_count);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FOURSTATE FAIL: watchdog after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

endmodule
