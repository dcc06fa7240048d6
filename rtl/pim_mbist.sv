// ============================================================================
// pim_mbist.sv  --  March C- controller for all VRF macros
// ============================================================================

module pim_mbist
  import pim_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start_request,
  input  logic [4*PARTITIONS-1:0] partition_fail,
  input  logic [PARTITIONS-1:0]   partition_done,

  output logic                    busy,
  output logic                    done,
  output logic [4*PARTITIONS-1:0] fail,

  output logic                    bist,
  output logic                    bist_write,
  output logic                    bist_read,
  output logic [5:0]              bist_addr,
  output logic                    bist_data,
  output logic                    bist_clear,
  output logic                    bist_end
);

  // In-flight commands write the macros up to 9 + PARTS cycles after they
  // are sampled, so the run leaves the bus alone for 16 cycles first.
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    MARCH,
    FINAL,
    WAIT,
    FINISH
  } state_t;

  // --------------------------------------------------------------------------
  // Start request
  // --------------------------------------------------------------------------

  // The synchronizer is left out of rst_n, and the edge detector follows it
  // during reset, so a request raised before rst_n is released never starts
  // a run.
  logic start_sync;
  logic start_seen;
  logic start_edge;

  pim_sync u_start_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (start_request),
    .sync_out (start_sync)
  );

  always_ff @(posedge clk) begin
    start_seen <= start_sync;
  end

  assign start_edge = start_sync && !start_seen;

  // --------------------------------------------------------------------------
  // Partition results
  // --------------------------------------------------------------------------

  logic [4*PARTITIONS-1:0] partition_fail_q;
  logic [PARTITIONS-1:0]   partition_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_fail_q <= '0;
      partition_done_q <= '0;
    end else begin
      partition_fail_q <= partition_fail;
      partition_done_q <= partition_done;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0)
  state_t     state;
  logic       active;
  logic [3:0] drain_count;
  logic [2:0] element;
  logic [5:0] address;
  logic       write_phase;
  logic       single_access;
  logic       descending;

  assign single_access = element == 3'd0 || element == 3'd5;
  assign descending    = element == 3'd3 || element == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      active      <= 1'b0;
      drain_count <= 4'd0;
      element     <= 3'd0;
      address     <= 6'd0;
      write_phase <= 1'b0;
      done        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_edge) begin
            state       <= DRAIN;
            active      <= 1'b1;
            drain_count <= 4'd0;
            done        <= 1'b0;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          state       <= MARCH;
          element     <= 3'd0;
          address     <= 6'd0;
          write_phase <= 1'b0;
        end

        MARCH: begin
          if (single_access || write_phase) begin
            write_phase <= 1'b0;
            address     <= address + 6'd1;
            if (address == 6'd63) begin
              if (element == 3'd5) begin
                state <= FINAL;
              end else begin
                element <= element + 3'd1;
              end
            end
          end else begin
            write_phase <= 1'b1;
          end
        end

        FINAL: begin
          state <= WAIT;
        end

        WAIT: begin
          if (&partition_done_q) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state  <= IDLE;
          active <= 1'b0;
          done   <= 1'b1;
        end

        default: begin
          state  <= IDLE;
          active <= 1'b0;
        end
      endcase
    end
  end

  // Not reset and loaded one cycle ahead of done, so a reader that qualifies
  // the fail bits with done never sees stale or half-cleared values.
  always_ff @(posedge clk) begin
    if (state == WAIT && &partition_done_q) begin
      fail <= partition_fail_q;
    end
  end

  // --------------------------------------------------------------------------
  // Access to the launch register
  // --------------------------------------------------------------------------

  // Busy is a register of its own, equal to state != IDLE, because it crosses
  // into tck and the state decode can glitch on multi-bit transitions.
  assign busy       = active;
  assign bist       = busy && state != DRAIN;
  assign bist_clear = state == CLEAR;
  assign bist_end   = state == FINAL;
  assign bist_write = state == MARCH && (element == 3'd0 || write_phase);
  assign bist_read  = state == MARCH && element != 3'd0 && !write_phase;
  // Odd elements write 1 and expect 0, even elements the reverse
  assign bist_data  = bist_write ? element[0] : !element[0];
  assign bist_addr  = descending ? ~address : address;

endmodule
