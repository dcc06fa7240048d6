// ============================================================================
// pim_axi_slave.sv  --  AXI4-Lite register slave
// ============================================================================

module pim_axi_slave
  import pim_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [11:0]                  s_axi_awaddr,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [11:0]                  s_axi_araddr,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,

  output logic                         ucode_write,
  output logic [4:0]                   ucode_index,
  output logic [31:0]                  ucode_data,
  output logic [3:0]                   ucode_strobe,
  input  logic [UCODE_WORDS-1:0][31:0] ucode,
  output logic [4:0]                   loop_start,

  input  logic [2:0]                   status_sticky,
  input  logic [4:0]                   pc,
  input  logic                         bist_busy,
  input  logic [15:0]                  drop_count,
  output logic [2:0]                   status_clear,
  output logic                         drop_clear
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0] WORD_CTRL   = 10'h040;
  localparam logic [9:0] WORD_STATUS = 10'h041;
  localparam logic [9:0] WORD_DROP   = 10'h042;
  localparam logic [9:0] WORD_INFO   = 10'h043;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] INFO_VALUE = {24'd0, 4'(PARTITIONS), 4'(LANES)};

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------

  logic        aw_held;
  logic        w_held;
  logic        b_pending;
  logic [9:0]  aw_word;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic [1:0]  b_resp;
  logic        aw_accept;
  logic        w_accept;
  logic        write_now;
  logic        aw_clk;
  logic        w_clk;

  assign aw_accept = s_axi_awvalid && !aw_held;
  assign w_accept  = s_axi_wvalid && !w_held;
  assign write_now = aw_held && w_held && !b_pending;

  // Address and data hold
  pim_clock_gate u_aw_gate (
    .clk       (clk),
    .enable    (aw_accept),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  pim_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_accept),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word <= s_axi_awaddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    w_data   <= s_axi_wdata;
    w_strobe <= s_axi_wstrb;
  end

  // Handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      if (write_now) begin
        aw_held <= 1'b0;
      end else if (aw_accept) begin
        aw_held <= 1'b1;
      end

      if (write_now) begin
        w_held <= 1'b0;
      end else if (w_accept) begin
        w_held <= 1'b1;
      end

      if (write_now) begin
        b_pending <= 1'b1;
      end else if (s_axi_bready) begin
        b_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic write_ucode;
  logic write_ctrl;
  logic write_status;
  logic write_drop;
  logic write_info;

  assign write_ucode  = aw_word[9:5] == 5'd0;
  assign write_ctrl   = aw_word == WORD_CTRL;
  assign write_status = aw_word == WORD_STATUS;
  assign write_drop   = aw_word == WORD_DROP;
  assign write_info   = aw_word == WORD_INFO;

  assign ucode_write  = write_now && write_ucode;
  assign ucode_index  = aw_word[4:0];
  assign ucode_data   = w_data;
  assign ucode_strobe = w_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_start   <= 5'd0;
      status_clear <= 3'd0;
      drop_clear   <= 1'b0;
    end else begin
      if (write_now && write_ctrl && w_strobe[0]) begin
        loop_start <= w_data[4:0];
      end

      status_clear <= (write_now && write_status && w_strobe[0]) ? w_data[2:0] : 3'd0;
      drop_clear   <= write_now && write_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_resp <= RESP_OKAY;
    end else if (write_now) begin
      b_resp <= (write_ucode || write_ctrl || write_status || write_drop || write_info)
                ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // --------------------------------------------------------------------------
  // Read channels
  // --------------------------------------------------------------------------

  logic        ar_held;
  logic        r_pending;
  logic        ar_accept;
  logic [9:0]  ar_word;
  logic [31:0] read_value;
  logic        read_hit;
  logic [31:0] r_data;
  logic [1:0]  r_resp;
  logic        ar_clk;
  logic        r_clk;

  assign ar_accept = s_axi_arvalid && !ar_held && !r_pending;

  // Address register
  pim_clock_gate u_ar_gate (
    .clk       (clk),
    .enable    (ar_accept),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_word <= s_axi_araddr[11:2];
  end

  // Read decode
  always_comb begin
    read_value = 32'd0;
    read_hit   = 1'b1;
    if (ar_word[9:5] == 5'd0) begin
      read_value = ucode[ar_word[4:0]];
    end else begin
      case (ar_word)
        WORD_CTRL:   read_value = {27'd0, loop_start};
        WORD_STATUS: read_value = {15'd0, bist_busy, 3'd0, pc, 5'd0, status_sticky};
        WORD_DROP:   read_value = {16'd0, drop_count};
        WORD_INFO:   read_value = INFO_VALUE;
        default:     read_hit   = 1'b0;
      endcase
    end
  end

  // Read data and response
  pim_clock_gate u_r_gate (
    .clk       (clk),
    .enable    (ar_held),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held   <= 1'b0;
      r_pending <= 1'b0;
      r_resp    <= RESP_OKAY;
    end else begin
      ar_held <= ar_accept;

      if (ar_held) begin
        r_pending <= 1'b1;
        r_resp    <= read_hit ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_rready) begin
        r_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // The registered reset also gates every handshake output, so no transfer
  // completes at the edge where the slave state is cleared.
  assign s_axi_awready = !aw_held && rst_n;
  assign s_axi_wready  = !w_held && rst_n;
  assign s_axi_bvalid  = b_pending && rst_n;
  assign s_axi_bresp   = b_resp;
  assign s_axi_arready = !ar_held && !r_pending && rst_n;
  assign s_axi_rvalid  = r_pending && rst_n;
  assign s_axi_rdata   = r_data;
  assign s_axi_rresp   = r_resp;

endmodule
