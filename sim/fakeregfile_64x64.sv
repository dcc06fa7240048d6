// ============================================================================
// fakeregfile_64x64.sv  --  VRF macro simulation model
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import pim_vrf_trace_pkg::read_event;
  import pim_vrf_trace_pkg::write_event;

  logic [63:0] memory [64];

  // --------------------------------------------------------------------------
  // Fault injection
  // --------------------------------------------------------------------------

  // The match against the testbench's fault_macro is redone only when that
  // string changes, because a substring search on every read is slow.
  string instance_path;
  string fault_seen;
  bit    fault_active;

  initial begin
    instance_path = $sformatf("%m");
  end

  // Each dot-separated part of fault_macro must appear in the path, in order.
  // A netlist names the macro by a flattened path (u_u_slice2.u_bank.u_macro
  // under u_partition5), which the parts still match.
  function automatic bit path_contains(string text, string pattern);
    string part;
    int    start;
    int    from;
    int    found;
    if (pattern.len() == 0) begin
      return 1'b0;
    end
    start = 0;
    from  = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == 8'h2e) begin
        part  = pattern.substr(start, i - 1);
        found = -1;
        for (int j = from; j + part.len() <= text.len(); j++) begin
          if (found < 0 && text.substr(j, j + part.len() - 1) == part) begin
            found = j;
          end
        end
        if (found < 0) begin
          return 1'b0;
        end
        from  = found + part.len();
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] fault_pattern();
    if (pim_vrf_trace_pkg::fault_macro != fault_seen) begin
      fault_seen   = pim_vrf_trace_pkg::fault_macro;
      fault_active = path_contains(instance_path, fault_seen);
    end
    if (!fault_active) begin
      return '0;
    end
    return 64'd1 << pim_vrf_trace_pkg::fault_bit;
  endfunction

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // A read at the edge of a write to the same word returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | fault_pattern();
      read_event(instance_path, {26'd0, raddr_in});
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_event($realtime, instance_path, {26'd0, waddr_in}, wmask_in);
    end
  end

endmodule
