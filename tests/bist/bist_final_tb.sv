// ============================================================================
// bist_final_tb.sv  --  MBIST from the TAP on the final netlists
// ============================================================================

`timescale 1ns/1ps

module bist_final_tb;
  import pim_pkg::*;
  import pim_tb_pkg::*;

  localparam int  MACROS           = 4 * PARTITIONS;
  localparam int  BIST_CYCLE_LIMIT = 5000;
  localparam int  BIST_WRITES      = 5 * ENTRIES;
  localparam int  STATUS_READS     = 4;
  localparam real PERIOD_NS        = 1.111;
  localparam real AXI_CLOCK_LAG_NS = 0.040;
  localparam real TCK_PERIOD_NS    = 20.0;
  localparam real TCK_PHASE_NS     = 3.37;
  localparam real WATCHDOG_NS      = 60_000.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;
  logic tck       = 1'b0;
  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;
  logic trst_n    = 1'b1;

  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
  end

  always @(posedge clk) begin
    clock_edge++;
    pim_vrf_trace_pkg::next_clock_edge = clock_edge + 1;
  end

  // axi_clk is clk divided by two, lagging it as the outside divider does
  always @(posedge clk) begin
    #(AXI_CLOCK_LAG_NS);
    axi_clk = ~axi_clk;
  end

  initial begin
    #(TCK_PHASE_NS);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = ~tck;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          awvalid;
  logic          awready;
  logic [11:0]   awaddr;
  logic [2:0]    awprot;
  logic          wvalid;
  logic          wready;
  logic [31:0]   wdata;
  logic [3:0]    wstrb;
  logic          bvalid;
  logic          bready;
  logic [1:0]    bresp;
  logic          arvalid;
  logic          arready;
  logic [11:0]   araddr;
  logic [2:0]    arprot;
  logic          rvalid;
  logic          rready;
  logic [31:0]   rdata;
  logic [1:0]    rresp;

  logic          tms;
  logic          tdi;
  logic          tdo;

  logic [2047:0] col_out_data;
  logic [7:0]    col_out_valid;
  logic [75:0]   scan_out;

  nilgiri_pim dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .cmd_valid     (1'b0),
    .cmd_data      (64'd0),
    .col_in_data   (2048'd0),
    .col_out_data  (col_out_data),
    .col_out_valid (col_out_valid),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_awprot  (awprot),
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
    .s_axi_arprot  (arprot),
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

  pim_axi_master u_axi (
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .checks_on (1'b0),
    .awvalid   (awvalid),
    .awready   (awready),
    .awaddr    (awaddr),
    .awprot    (awprot),
    .wvalid    (wvalid),
    .wready    (wready),
    .wdata     (wdata),
    .wstrb     (wstrb),
    .bvalid    (bvalid),
    .bready    (bready),
    .bresp     (bresp),
    .arvalid   (arvalid),
    .arready   (arready),
    .araddr    (araddr),
    .arprot    (arprot),
    .rvalid    (rvalid),
    .rready    (rready),
    .rdata     (rdata),
    .rresp     (rresp)
  );

  pim_jtag_master u_jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // ==========================================================================
  // Macro names
  // ==========================================================================

  function automatic int digit_after(input string text, input string key);
    for (int i = 0; i + key.len() < text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key && text[i + key.len()] inside {["0":"9"]}) begin
        return text[i + key.len()] - "0";
      end
    end
    return -1;
  endfunction

  // Bit 4p+m of MBIST_STATUS is macro m (slice m) of partition p
  function automatic int macro_index(input string path);
    int partition = digit_after(path, "u_partition");
    int slice     = digit_after(path, "u_slice");
    if (partition < 0 || partition >= PARTITIONS || slice < 0 || slice > 3) begin
      return -1;
    end
    return 4 * partition + slice;
  endfunction

  function automatic string macro_name(input int index);
    return $sformatf("u_partition%0d.u_slice%0d", index / 4, index % 4);
  endfunction

  // ==========================================================================
  // TAP and AXI access
  // ==========================================================================

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;

    u_jtag.scan_ir(instruction, captured);
    if (captured !== 4'b0001) begin
      report_error($sformatf("TAP: IR capture %04b, expected 0001", captured));
    end
  endtask

  task automatic bist_request(input bit start);
    logic [63:0] data;

    tap_instruction(IR_MBIST_CTRL);
    u_jtag.scan_dr(1, 64'(start), data);
  endtask

  task automatic bist_status(output logic [33:0] status, output int unsigned capture_edge);
    logic [63:0] data;

    tap_instruction(IR_MBIST_STATUS);
    capture_edge = clock_edge;
    u_jtag.scan_dr(34, '0, data);
    status = data[33:0];
  endtask

  task automatic status_busy(output bit busy);
    axi_result_t result;

    u_axi.read(STATUS_ADDR, result);
    if (!result.done || result.resp !== RESP_OKAY) begin
      report_error($sformatf("AXI read of STATUS: done %b, RRESP %b", result.done, result.resp));
    end
    busy = result.data[STATUS_BIST_BUSY];
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BIST FINAL PASS");
    end else begin
      $display("BIST FINAL FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    report_error($sformatf("watchdog: no verdict after %.0f ns", WATCHDOG_NS));
    finish_run();
  end

  initial begin : main
    string       text;
    int          number;
    int          fault_index;
    logic [31:0] expected_fail;
    logic [63:0] data;
    logic [33:0] status;
    int unsigned start_edge;
    int unsigned capture_edge;
    int unsigned cycles;
    bit          busy;
    int          writes [MACROS];
    string       failing;

    // Fault injection
    fault_index   = -1;
    expected_fail = '0;
    if ($value$plusargs("fault_macro=%s", text)) begin
      pim_vrf_trace_pkg::fault_macro = text;
      fault_index = macro_index(text);
      if (fault_index < 0) begin
        report_error($sformatf("+fault_macro=%s names no macro (u_partition<p>.u_slice<m>)", text));
        finish_run();
      end
      expected_fail = 32'd1 << fault_index;
    end
    if ($value$plusargs("fault_bit=%d", number)) begin
      pim_vrf_trace_pkg::fault_bit = number;
    end
    $display("bist_final: fault %s, bit %0d", fault_index < 0 ? "none" : macro_name(fault_index),
             pim_vrf_trace_pkg::fault_bit);

    // Resets
    #(0.1);
    trst_n = 1'b0;
    repeat (16) begin
      @(posedge clk);
    end
    #(0.3 * PERIOD_NS);
    trst_n    = 1'b1;
    axi_rst_n = 1'b1;
    rst_n     = 1'b1;
    repeat (16) begin
      @(posedge clk);
    end
    pim_vrf_trace_pkg::write_where.delete();

    // TAP alive
    u_jtag.reset_by_tms();
    u_jtag.go_idle();
    u_jtag.scan_dr(32, '0, data);
    if (data[31:0] !== IDCODE) begin
      report_error($sformatf("TAP: IDCODE %08h, expected %08h", data[31:0], IDCODE));
    end

    // Start: START 0, then 1
    bist_request(1'b0);
    bist_request(1'b1);
    start_edge = u_jtag.update_edge;
    $display("bist_final: START written at clk edge %0d", start_edge);

    // Run length from STATUS.BIST_BUSY
    busy = 1'b0;
    while (!busy && clock_edge - start_edge < 300) begin
      status_busy(busy);
    end
    if (!busy) begin
      report_error("BIST_BUSY not seen within 300 cycles of START");
    end
    while (busy && clock_edge - start_edge <= BIST_CYCLE_LIMIT + 1000) begin
      status_busy(busy);
    end
    cycles = clock_edge - start_edge;
    if (busy) begin
      report_error($sformatf("MBIST still busy %0d cycles after START", cycles));
    end
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles > BIST_CYCLE_LIMIT) begin
      report_error($sformatf("MBIST took %0d cycles, the limit is %0d", cycles, BIST_CYCLE_LIMIT));
    end

    // Result through the TAP
    status = '0;
    for (int i = 0; i < STATUS_READS && status[32] !== 1'b1; i++) begin
      bist_status(status, capture_edge);
    end
    $display("bist_final: MBIST_STATUS captured at clk edge %0d: BUSY %b DONE %b FAIL %08h",
             capture_edge, status[33], status[32], status[31:0]);
    if (status[32] !== 1'b1 || status[33] !== 1'b0) begin
      report_error($sformatf("DONE %b BUSY %b after the run", status[32], status[33]));
    end

    // Per macro
    for (int i = 0; i < MACROS; i++) begin
      writes[i] = 0;
    end
    foreach (pim_vrf_trace_pkg::write_where[i]) begin
      number = macro_index(pim_vrf_trace_pkg::write_where[i]);
      if (number < 0) begin
        report_error({"VRF write from an unknown macro path ", pim_vrf_trace_pkg::write_where[i]});
      end else begin
        writes[number]++;
      end
    end
    failing = "";
    for (int i = 0; i < MACROS; i++) begin
      $display("bist_final: macro %2d %-20s %s  %0d writes", i, macro_name(i),
               status[i] ? "FAIL" : "pass", writes[i]);
      if (status[i] === 1'b1) begin
        failing = {failing, failing.len() == 0 ? "" : " ", macro_name(i)};
      end
      if (writes[i] != BIST_WRITES) begin
        report_error($sformatf("%s took %0d writes, March C- makes %0d", macro_name(i), writes[i], BIST_WRITES));
      end
    end
    $display("bist_final: failing macros: %s", failing.len() == 0 ? "none" : failing);
    if (status[31:0] !== expected_fail) begin
      report_error($sformatf("FAIL %08h, expected %08h", status[31:0], expected_fail));
    end

    finish_run();
  end

endmodule
