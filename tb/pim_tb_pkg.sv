// ============================================================================
// pim_tb_pkg.sv  --  Testbench register map, types and error log
// ============================================================================

package pim_tb_pkg;

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [11:0] CTRL_ADDR       = 12'h100;
  localparam logic [11:0] STATUS_ADDR     = 12'h104;
  localparam logic [11:0] DROP_COUNT_ADDR = 12'h108;
  localparam logic [11:0] INFO_ADDR       = 12'h10C;

  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;

  localparam int          STATUS_HAZARD    = 0;
  localparam int          STATUS_SPACING   = 1;
  localparam int          STATUS_BIST_DROP = 2;
  localparam int          STATUS_BIST_BUSY = 16;

  // ------------------------------------------------------------------------
  // TAP instructions
  // ------------------------------------------------------------------------

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE          = 32'h1000_1001;

  // ------------------------------------------------------------------------
  // Types
  // ------------------------------------------------------------------------

  typedef struct {
    bit          done;
    logic [1:0]  resp;
    logic [31:0] data;
    int unsigned address_edge;
    int unsigned data_edge;
    int unsigned valid_edge;
    int unsigned response_edge;
  } axi_result_t;

  // ------------------------------------------------------------------------
  // Time base and error log
  // ------------------------------------------------------------------------

  // Rising edges of clk so far, counted by the testbench
  int unsigned clock_edge  = 0;

  int unsigned error_count = 0;

  function automatic void report_error(input string message);
    error_count++;
    $display("ERROR at clk edge %0d: %s", clock_edge, message);
  endfunction

endpackage
