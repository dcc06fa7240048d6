// ============================================================================
// pim_lane.sv  --  FP16 fused multiply-add lane, four stages
// ============================================================================

module pim_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_x,
  input  logic [15:0] in_a,
  input  logic [15:0] in_b,
  input  logic        loop_hit,
  output logic        out_valid,
  output logic [15:0] out_result
);

  logic        m1_valid;
  logic        m2_valid;
  logic        a1_valid;
  logic        a2_valid;

  logic        m1_clk;
  logic        m2_clk;
  logic        a1_clk;
  logic        a2_clk;

  logic [15:0] m1_x;
  logic [15:0] m1_a;

  logic [21:0] product;
  logic [5:0]  window_exponent;
  logic        product_sign;
  logic        product_zero;
  logic        product_infinite;
  logic        product_nan;

  logic [21:0] m2_product;
  logic [5:0]  m2_window_exponent;
  logic        m2_product_sign;
  logic        m2_product_zero;
  logic        m2_product_infinite;
  logic        m2_product_nan;
  logic [15:0] m2_addend;

  logic [35:0] sum_magnitude;
  logic [5:0]  sum_exponent;
  logic        sum_sign;
  logic        zero_sign;
  logic        result_nan;
  logic        result_infinite;
  logic        infinite_sign;

  logic [35:0] a1_sum_magnitude;
  logic [5:0]  a1_sum_exponent;
  logic        a1_sum_sign;
  logic        a1_zero_sign;
  logic        a1_result_nan;
  logic        a1_result_infinite;
  logic        a1_infinite_sign;

  logic [15:0] result;

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  // Only the valid bits take the reset. Data registers load under their stage
  // clock gates and hold otherwise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
    end else begin
      m1_valid <= in_valid;
      m2_valid <= m1_valid;
      a1_valid <= m2_valid;
      a2_valid <= a1_valid;
    end
  end

  assign out_valid = a2_valid;

  // --------------------------------------------------------------------------
  // Stage clock gates
  // --------------------------------------------------------------------------

  pim_clock_gate u_m1_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (m1_clk)
  );

  pim_clock_gate u_m2_gate (
    .clk       (clk),
    .enable    (m1_valid),
    .scan_en   (scan_en),
    .gated_clk (m2_clk)
  );

  pim_clock_gate u_a1_gate (
    .clk       (clk),
    .enable    (m2_valid),
    .scan_en   (scan_en),
    .gated_clk (a1_clk)
  );

  pim_clock_gate u_a2_gate (
    .clk       (clk),
    .enable    (a1_valid),
    .scan_en   (scan_en),
    .gated_clk (a2_clk)
  );

  // --------------------------------------------------------------------------
  // Stage M1
  // --------------------------------------------------------------------------

  always_ff @(posedge m1_clk) begin
    m1_x <= in_x;
    m1_a <= in_a;
  end

  pim_fp16_multiply u_multiply (
    .x                (m1_x),
    .a                (m1_a),
    .product          (product),
    .window_exponent  (window_exponent),
    .product_sign     (product_sign),
    .product_zero     (product_zero),
    .product_infinite (product_infinite),
    .product_nan      (product_nan)
  );

  // --------------------------------------------------------------------------
  // Stage M2
  // --------------------------------------------------------------------------

  always_ff @(posedge m2_clk) begin
    m2_product          <= product;
    m2_window_exponent  <= window_exponent;
    m2_product_sign     <= product_sign;
    m2_product_zero     <= product_zero;
    m2_product_infinite <= product_infinite;
    m2_product_nan      <= product_nan;
    m2_addend           <= in_b;
  end

`ifndef SYNTHESIS
  // From a random start rst_n can read high before the first reset has
  // reached this lane, so the check below waits until one has.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A loop select with no result in A2 would add a stale value.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && m2_valid && loop_hit) begin
      assert (a2_valid);
    end
  end
`endif

  pim_fp16_align_add u_align_add (
    .product          (m2_product),
    .window_exponent  (m2_window_exponent),
    .product_sign     (m2_product_sign),
    .product_zero     (m2_product_zero),
    .product_infinite (m2_product_infinite),
    .product_nan      (m2_product_nan),
    .addend           (m2_addend),
    .loop_result      (out_result),
    .loop_hit         (loop_hit),
    .sum_magnitude    (sum_magnitude),
    .sum_exponent     (sum_exponent),
    .sum_sign         (sum_sign),
    .zero_sign        (zero_sign),
    .result_nan       (result_nan),
    .result_infinite  (result_infinite),
    .infinite_sign    (infinite_sign)
  );

  // --------------------------------------------------------------------------
  // Stage A1
  // --------------------------------------------------------------------------

  always_ff @(posedge a1_clk) begin
    a1_sum_magnitude   <= sum_magnitude;
    a1_sum_exponent    <= sum_exponent;
    a1_sum_sign        <= sum_sign;
    a1_zero_sign       <= zero_sign;
    a1_result_nan      <= result_nan;
    a1_result_infinite <= result_infinite;
    a1_infinite_sign   <= infinite_sign;
  end

  pim_fp16_normalize_round u_normalize_round (
    .sum_magnitude   (a1_sum_magnitude),
    .sum_exponent    (a1_sum_exponent),
    .sum_sign        (a1_sum_sign),
    .zero_sign       (a1_zero_sign),
    .result_nan      (a1_result_nan),
    .result_infinite (a1_result_infinite),
    .infinite_sign   (a1_infinite_sign),
    .result          (result)
  );

  // --------------------------------------------------------------------------
  // Stage A2
  // --------------------------------------------------------------------------

  always_ff @(posedge a2_clk) begin
    out_result <= result;
  end

endmodule
