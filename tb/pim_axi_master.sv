// ============================================================================
// pim_axi_master.sv  --  AXI4-Lite master for the testbench
// ============================================================================

module pim_axi_master
  import pim_tb_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        checks_on,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,

  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT_CYCLES = 64;

  // The master drives and samples at the falling edge of axi_clk, half a
  // cycle away from every edge at which the slave acts.

  // --------------------------------------------------------------------------
  // Own reset, synchronized as in the slave
  // --------------------------------------------------------------------------

  logic reset_meta_n = 1'b0;
  logic reset_n      = 1'b0;

  always @(posedge axi_clk) begin
    reset_meta_n <= axi_rst_n;
    reset_n      <= reset_meta_n;
  end

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    awprot  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    arprot  = '0;
    rready  = 1'b0;
  end

  // No handshake output may be high while the slave is in reset.
  always @(negedge axi_clk) begin
    if (checks_on && !reset_n && (awready || wready || arready || bvalid || rvalid)) begin
      report_error($sformatf("AXI handshake output high in reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                             awready, wready, arready, bvalid, rvalid));
    end
  end

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------

  task automatic write(input  logic [11:0] addr,
                       input  logic [31:0] data,
                       input  logic [3:0]  strb,
                       output axi_result_t result,
                       input  int          address_delay  = 0,
                       input  int          data_delay     = 0,
                       input  int          response_delay = 0);
    bit          address_done;
    bit          data_done;
    bit          address_now;
    bit          data_now;
    bit          response_now;
    bit          response_held;
    logic [1:0]  held_resp;
    int unsigned coming_edge;
    int unsigned written_edge;
    int          cycle;
    int          waited;

    result.done          = 1'b0;
    result.resp          = 2'b11;
    result.data          = '0;
    result.address_edge  = 0;
    result.data_edge     = 0;
    result.valid_edge    = 0;
    result.response_edge = 0;
    address_done         = 1'b0;
    data_done            = 1'b0;
    response_held        = 1'b0;
    held_resp            = 2'b00;
    cycle                = 0;
    waited               = 0;

    @(negedge axi_clk);
    awaddr = addr;
    awprot = 3'($urandom);
    wdata  = data;
    wstrb  = strb;

    forever begin
      if (!reset_n) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
        bready  = 1'b0;
        return;
      end

      awvalid = !address_done && cycle >= address_delay;
      wvalid  = !data_done && cycle >= data_delay;
      bready  = address_done && data_done && waited >= response_delay;

      if (bvalid && !(address_done && data_done)) begin
        report_error($sformatf("AXI write to %03h: BVALID before the address and data handshakes", addr));
      end
      if (response_held && !bvalid) begin
        report_error($sformatf("AXI write to %03h: BVALID dropped before BREADY", addr));
      end
      if (response_held && bvalid && bresp != held_resp) begin
        report_error($sformatf("AXI write to %03h: BRESP changed while BVALID waited", addr));
      end
      response_held = bvalid && !bready;
      held_resp     = bresp;
      if (bvalid && result.valid_edge == 0) begin
        result.valid_edge = clock_edge - 1;
      end

      address_now  = awvalid && awready;
      data_now     = wvalid && wready;
      response_now = bvalid && bready;
      coming_edge  = clock_edge + 1;
      if (response_now) begin
        result.resp = bresp;
      end

      @(negedge axi_clk);

      if (address_now) begin
        address_done        = 1'b1;
        result.address_edge = coming_edge;
      end
      if (data_now) begin
        data_done        = 1'b1;
        result.data_edge = coming_edge;
      end
      if (response_now) begin
        result.done          = 1'b1;
        result.response_edge = coming_edge;
        awvalid              = 1'b0;
        wvalid               = 1'b0;
        bready               = 1'b0;
        written_edge         = result.address_edge > result.data_edge ? result.address_edge : result.data_edge;
        written_edge         = written_edge + 2;
        if (result.valid_edge != written_edge) begin
          report_error($sformatf("AXI write to %03h: BVALID rose at edge %0d, expected %0d, the first axi_clk edge after the AW and W handshakes (%0d, %0d)",
                                 addr, result.valid_edge, written_edge, result.address_edge, result.data_edge));
        end
        return;
      end
      if (address_done && data_done) begin
        waited++;
      end
      cycle++;
      if (cycle > TIMEOUT_CYCLES + address_delay + data_delay + response_delay) begin
        report_error($sformatf("AXI write to %03h: no response after %0d cycles", addr, cycle));
        awvalid = 1'b0;
        wvalid  = 1'b0;
        bready  = 1'b0;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  // at_once: the caller is at a falling edge and ARVALID rises in this cycle
  task automatic read(input  logic [11:0] addr,
                      output axi_result_t result,
                      input  int          response_delay = 0,
                      input  int          address_delay  = 0,
                      input  bit          at_once        = 1'b0);
    bit          address_done;
    bit          address_now;
    bit          response_now;
    bit          response_held;
    logic [31:0] held_data;
    logic [1:0]  held_resp;
    int unsigned coming_edge;
    int          cycle;
    int          waited;

    result.done          = 1'b0;
    result.resp          = 2'b11;
    result.data          = '0;
    result.address_edge  = 0;
    result.data_edge     = 0;
    result.valid_edge    = 0;
    result.response_edge = 0;
    address_done         = 1'b0;
    response_held        = 1'b0;
    held_data            = '0;
    held_resp            = 2'b00;
    cycle                = 0;
    waited               = 0;

    if (!at_once) begin
      @(negedge axi_clk);
    end
    araddr = addr;
    arprot = 3'($urandom);

    forever begin
      if (!reset_n) begin
        arvalid = 1'b0;
        rready  = 1'b0;
        return;
      end

      arvalid = !address_done && cycle >= address_delay;
      rready  = address_done && waited >= response_delay;

      if (rvalid && !address_done) begin
        report_error($sformatf("AXI read of %03h: RVALID before the address handshake", addr));
      end
      if (arready && address_done) begin
        report_error($sformatf("AXI read of %03h: ARREADY high while the read is in progress", addr));
      end
      if (response_held && !rvalid) begin
        report_error($sformatf("AXI read of %03h: RVALID dropped before RREADY", addr));
      end
      if (response_held && rvalid && (rdata != held_data || rresp != held_resp)) begin
        report_error($sformatf("AXI read of %03h: RDATA or RRESP changed while RVALID waited", addr));
      end
      response_held = rvalid && !rready;
      held_data     = rdata;
      held_resp     = rresp;
      if (rvalid && result.valid_edge == 0) begin
        result.valid_edge = clock_edge - 1;
      end

      address_now  = arvalid && arready;
      response_now = rvalid && rready;
      coming_edge  = clock_edge + 1;
      if (response_now) begin
        result.data = rdata;
        result.resp = rresp;
      end

      @(negedge axi_clk);

      if (address_now) begin
        address_done        = 1'b1;
        result.address_edge = coming_edge;
      end
      if (response_now) begin
        result.done          = 1'b1;
        result.response_edge = coming_edge;
        arvalid              = 1'b0;
        rready               = 1'b0;
        if (result.valid_edge != result.address_edge + 2) begin
          report_error($sformatf("AXI read of %03h: RVALID rose at edge %0d, expected %0d, one axi_clk cycle after the AR handshake at %0d",
                                 addr, result.valid_edge, result.address_edge + 2, result.address_edge));
        end
        return;
      end
      if (address_done) begin
        waited++;
      end
      cycle++;
      if (cycle > TIMEOUT_CYCLES + address_delay + response_delay) begin
        report_error($sformatf("AXI read of %03h: no response after %0d cycles", addr, cycle));
        arvalid = 1'b0;
        rready  = 1'b0;
        return;
      end
    end
  endtask

endmodule
