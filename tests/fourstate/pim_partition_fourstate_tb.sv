// ============================================================================
// pim_partition_fourstate_tb.sv  --  Unknown control outputs after reset, partition
// ============================================================================

`timescale 1ns/1ps

module pim_partition_fourstate_tb;
  import pim_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLOCK_LOW_NS   = 0.556;
  localparam real CLOCK_HIGH_NS  = 0.555;
  localparam real RESET_START_NS = 0.1;
  localparam real WATCHDOG_NS    = 5_000.0;

  // Edges after the operation edge (c-2)
  localparam int  COLUMN_DELAY   = 2;
  localparam int  OUTPUT_DELAY   = 6 + PARTS;
  localparam int  SPACING        = 4;

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic clk        = 1'b0;
  logic rst_n      = 1'b1;
  int   clock_edge = 0;

  initial begin
    forever begin
      #(CLOCK_LOW_NS);
      clk = 1'b1;
      #(CLOCK_HIGH_NS);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clock_edge = clock_edge + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         op_valid      = 1'b0;
  logic [5:0]   op_raddr_a    = '0;
  logic [5:0]   op_raddr_b    = '0;
  logic [1:0]   op_a_sel      = '0;
  logic [1:0]   op_b_sel      = '0;
  logic [2:0]   op_scalar_a   = '0;
  logic [2:0]   op_scalar_b   = '0;
  logic         op_x_zero     = 1'b0;
  logic [5:0]   op_waddr      = '0;
  logic         op_wen        = 1'b0;
  logic         op_out        = 1'b0;
  logic         op_lds        = 1'b0;
  logic         op_enable     = 1'b0;
  logic         op_bist       = 1'b0;
  logic         op_bist_write = 1'b0;
  logic         op_bist_read  = 1'b0;
  logic [5:0]   op_bist_addr  = '0;
  logic         op_bist_data  = 1'b0;
  logic         op_bist_clear = 1'b0;
  logic         op_bist_end   = 1'b0;
  logic [255:0] col_in_data   = '0;
  wire  [255:0] col_out_data;
  wire          col_out_valid;
  wire  [3:0]   bist_fail;
  wire          bist_done;
  wire  [8:0]   scan_out;

  pim_partition dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_valid      (op_valid),
    .op_raddr_a    (op_raddr_a),
    .op_raddr_b    (op_raddr_b),
    .op_a_sel      (op_a_sel),
    .op_b_sel      (op_b_sel),
    .op_scalar_a   (op_scalar_a),
    .op_scalar_b   (op_scalar_b),
    .op_x_zero     (op_x_zero),
    .op_waddr      (op_waddr),
    .op_wen        (op_wen),
    .op_out        (op_out),
    .op_lds        (op_lds),
    .op_enable     (op_enable),
    .op_bist       (op_bist),
    .op_bist_write (op_bist_write),
    .op_bist_read  (op_bist_read),
    .op_bist_addr  (op_bist_addr),
    .op_bist_data  (op_bist_data),
    .op_bist_clear (op_bist_clear),
    .op_bist_end   (op_bist_end),
    .col_in_data   (col_in_data),
    .col_out_data  (col_out_data),
    .col_out_valid (col_out_valid),
    .bist_fail     (bist_fail),
    .bist_done     (bist_done),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int error_count  = 0;
  int samples      = 0;
  int outputs_seen = 0;
  bit checks       = 1'b0;
  int start_edge   = 0;

  task report_error(input string message);
    begin
      error_count = error_count + 1;
      if (error_count <= 20) begin
        $display("ERROR at %0.3f ns (clk edge %0d): %s", $realtime, clock_edge, message);
      end
    end
  endtask

  // rst_n is the top's registered reset. The partition registers it once
  // more, so its own flip-flops clear from the second edge of the pulse.
  initial begin
    wait (clock_edge >= 2);
    @(negedge clk);
    start_edge = clock_edge;
    checks     = 1'b1;
  end

  // Control outputs are checked in every cycle: col_out_valid, bist_fail and
  // bist_done. col_out_data holds its last value and has no reset, so it is
  // judged only at col_out_valid. scan_out is tied to 0 in the RTL and is
  // checked as well. An XOR over a vector is X whenever one of its bits is X
  // or Z.
  always @(negedge clk) begin
    if (checks) begin
      samples = samples + 1;
      if (^{col_out_valid, bist_fail, bist_done} === 1'bx) begin
        report_error($sformatf("col_out_valid %b bist_fail %b bist_done %b", col_out_valid, bist_fail, bist_done));
      end
      if (^scan_out === 1'bx) begin
        report_error("scan_out unknown");
      end
      if (col_out_valid === 1'b1) begin
        outputs_seen = outputs_seen + 1;
        if (^col_out_data === 1'bx) begin
          report_error("col_out_data unknown at its valid");
        end
      end
    end
  end

  // ==========================================================================
  // Operation bus
  // ==========================================================================

  int last_edge = 0;

  // One operation at its edge, and its column two edges later
  task operation(input logic [1:0] a_sel, input logic [5:0] raddr_a, input logic [1:0] b_sel,
                 input logic [5:0] raddr_b, input logic [2:0] scalar_b, input logic [5:0] waddr,
                 input logic wen, input logic out, input logic lds, input int seed);
    begin
      while (clock_edge + 1 < last_edge + SPACING) begin
        @(negedge clk);
      end
      last_edge   = clock_edge + 1;
      op_valid    = 1'b1;
      op_a_sel    = a_sel;
      op_raddr_a  = raddr_a;
      op_b_sel    = b_sel;
      op_raddr_b  = raddr_b;
      op_scalar_b = scalar_b;
      op_x_zero   = out;
      op_waddr    = waddr;
      op_wen      = wen;
      op_out      = out;
      op_lds      = lds;
      op_enable   = 1'b1;
      @(negedge clk);
      op_valid    = 1'b0;
      op_wen      = 1'b0;
      op_out      = 1'b0;
      op_lds      = 1'b0;
      op_enable   = 1'b0;
      @(negedge clk);
      for (int i = 0; i < 16; i++) begin
        col_in_data[16 * i +: 16] = {1'b0, 5'd13 + 5'((i + seed) % 4), 10'((53 * i + 7 * seed) % 1024)};
      end
      @(negedge clk);
      col_in_data = '0;
    end
  endtask

  // One BIST access a cycle, as the top's controller issues them
  task bist_access(input logic write, input logic read, input logic [5:0] address, input logic data);
    begin
      op_bist_write = write;
      op_bist_read  = read;
      op_bist_addr  = address;
      op_bist_data  = data;
      @(negedge clk);
      op_bist_write = 1'b0;
      op_bist_read  = 1'b0;
    end
  endtask

  task bist_run(input logic expected, output logic [3:0] fail);
    begin
      op_bist       = 1'b1;
      op_bist_clear = 1'b1;
      @(negedge clk);
      op_bist_clear = 1'b0;
      for (int a = 0; a < 4; a++) begin
        bist_access(1'b1, 1'b0, 6'(a), 1'b0);
      end
      for (int a = 0; a < 4; a++) begin
        bist_access(1'b0, 1'b1, 6'(a), expected);
      end
      op_bist_end = 1'b1;
      @(negedge clk);
      op_bist_end = 1'b0;
      repeat (6) begin
        @(negedge clk);
      end
      if (bist_done !== 1'b1) begin
        report_error($sformatf("bist_done %b after the end marker", bist_done));
      end
      fail    = bist_fail;
      op_bist = 1'b0;
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : main
    logic [3:0] fail;

    // The top delivers rst_n as a pulse of at least two clk edges.
    #(RESET_START_NS);
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (checks);
    $display("checks from clk edge %0d", start_edge);
    repeat (4) begin
      @(negedge clk);
    end

    // LD v5, WR v5, LDS, MAD v6 = x * v5 + s2, WR v6
    last_edge = clock_edge;
    operation(A_ONE, 6'd0, B_NEGZERO, 6'd0, 3'd0, 6'd5, 1'b1, 1'b0, 1'b0, 0);
    operation(A_ONE, 6'd0, B_VRF,     6'd5, 3'd0, 6'd0, 1'b0, 1'b1, 1'b0, 1);
    operation(A_ONE, 6'd0, B_NEGZERO, 6'd0, 3'd0, 6'd0, 1'b0, 1'b0, 1'b1, 2);
    operation(A_VRF, 6'd5, B_SCALAR,  6'd0, 3'd2, 6'd6, 1'b1, 1'b0, 1'b0, 3);
    operation(A_ONE, 6'd0, B_VRF,     6'd6, 3'd0, 6'd0, 1'b0, 1'b1, 1'b0, 4);
    repeat (OUTPUT_DELAY + 4) begin
      @(negedge clk);
    end
    if (outputs_seen != 2) begin
      report_error($sformatf("%0d col_out events, expected 2", outputs_seen));
    end

    // BIST over the bus, passing and then failing every macro
    bist_run(1'b0, fail);
    if (fail !== 4'b0000) begin
      report_error($sformatf("bist_fail %b after a passing run", fail));
    end
    bist_run(1'b1, fail);
    if (fail !== 4'b1111) begin
      report_error($sformatf("bist_fail %b after a failing run", fail));
    end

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
