// ============================================================================
// pim_jtag_master.sv  --  JTAG master for the testbench
// ============================================================================

module pim_jtag_master
  import pim_tb_pkg::*;
(
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // While abort is set every clock returns at once, so a scan that a TAP
  // reset interrupts runs out without waiting for tck.
  bit          abort       = 1'b0;
  int unsigned update_edge = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // One tck cycle: drive at the falling edge, sample TDO at the rising edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tdo_value = 1'b0;
    if (abort) begin
      return;
    end
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic reset_by_tms();
    logic ignored;

    repeat (5) begin
      clock(1'b1, 1'b0, ignored);
    end
  endtask

  // Test-Logic-Reset or Update to Run-Test/Idle
  task automatic go_idle();
    logic ignored;

    clock(1'b0, 1'b0, ignored);
  endtask

  // Run-Test/Idle to Shift-DR
  task automatic enter_shift_dr();
    logic ignored;

    clock(1'b1, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic ignored;

    clock(1'b1, 1'b0, ignored);
    clock(1'b1, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, instruction[i], captured[i]);
    end
    clock(1'b1, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic ignored;

    data_out = '0;
    enter_shift_dr();
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], data_out[i]);
    end
    clock(1'b1, 1'b0, ignored);
    update_edge = clock_edge;
    clock(1'b0, 1'b0, ignored);
  endtask

  // ==========================================================================
  // Scans through the pause states
  // ==========================================================================

  // Shift length bits from Shift, pausing after bit break_at. The last bit
  // leaves through Exit1, Pause and Exit2 to Update.
  task automatic shift_with_pause(input int length, input int break_at, input logic [63:0] data_in,
                                  output logic [63:0] data_out);
    logic ignored;

    data_out = '0;
    for (int i = 0; i < length; i++) begin
      clock(i == break_at || i == length - 1, data_in[i], data_out[i]);
      if (i == break_at && i != length - 1) begin
        clock(1'b0, 1'b0, ignored);
        clock(1'b1, 1'b0, ignored);
        clock(1'b0, 1'b0, ignored);
      end
    end
    clock(1'b0, 1'b0, ignored);
    clock(1'b1, 1'b0, ignored);
    clock(1'b1, 1'b0, ignored);
    update_edge = clock_edge;
    clock(1'b0, 1'b0, ignored);
  endtask

  task automatic scan_ir_paused(input logic [3:0] instruction, output logic [3:0] captured);
    logic        ignored;
    logic [63:0] shifted;

    clock(1'b1, 1'b0, ignored);
    clock(1'b1, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
    clock(1'b1, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
    clock(1'b1, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
    shift_with_pause(4, 1, 64'(instruction), shifted);
    captured = shifted[3:0];
  endtask

  // Capture goes straight to Exit1 and Pause, so the captured value must
  // survive a pause before the first shift.
  task automatic scan_dr_paused(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic ignored;

    clock(1'b1, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
    clock(1'b1, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
    clock(1'b1, 1'b0, ignored);
    clock(1'b0, 1'b0, ignored);
    shift_with_pause(length, length / 2, data_in, data_out);
  endtask

endmodule
