// ============================================================================
// nilgiri_pim_tb.sv  --  Nilgiri-PIM top-level testbench
// ============================================================================

module nilgiri_pim_tb;
  import pim_pkg::*;
  import pim_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          MAX_COMMANDS      = 2048;
  localparam int          MAX_EVENTS        = 2048;
  localparam int          COLUMN_DELAY      = 4;             // command edge to column edge
  localparam int          WRITE_LATENCY     = 5 + PARTS;     // column edge to last VRF write
  localparam int          LATENCY_LIMIT     = 9;
  localparam int          OUTPUT_DELAY      = 9 + PARTS;     // command edge to col_out sample
  localparam int          BIST_CYCLE_LIMIT  = 5000;
  localparam int          BIST_WRITES       = 5 * ENTRIES;   // writes of March C- per macro
  localparam int          MACROS            = 4 * PARTITIONS;
  localparam int          ERROR_LIMIT       = 25;
  localparam int          AXI_EDGES         = 2;             // clk edges per axi_clk cycle
  localparam int          LOOP_COLUMNS      = 256;           // columns of the workload's full-rate loop

  localparam real         AXI_CLOCK_LAG_NS  = 0.040;
  localparam real         TCK_PERIOD_NS     = 20.0;
  localparam real         TCK_PHASE_NS      = 3.37;
  localparam real         TRST_LOW_NS       = 5.0;
  localparam real         WATCHDOG_NS       = 100_000.0;

  localparam logic [31:0] INFO_VALUE        = {24'h0, 4'(PARTITIONS), 4'(LANES)};

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic axi_clk;
  logic tck;
  logic rst_n;
  logic axi_rst_n;
  logic trst_n;

  real  period_ns     = 1.111;
  real  clock_high_ns = 0.555;
  real  clock_low_ns  = 0.556;
  bit   tck_running   = 1'b1;

  initial begin
    string text;
    int    period_ps;

    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    period_ps     = $rtoi(period_ns * 1000.0 + 0.5);
    clock_high_ns = (period_ps / 2) / 1000.0;
    clock_low_ns  = (period_ps - period_ps / 2) / 1000.0;
    clk           = 1'b0;
    forever begin
      #(clock_low_ns);
      clk = 1'b1;
      #(clock_high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clock_edge++;
  end

  // axi_clk is clk divided by two, lagging clk as the outside divider does
  initial begin
    axi_clk = 1'b0;
  end

  always @(posedge clk) begin
    #(AXI_CLOCK_LAG_NS);
    axi_clk = ~axi_clk;
  end

  int unsigned axi_rise_edge = 0;

  always @(posedge axi_clk) begin
    axi_rise_edge = clock_edge;
  end

  initial begin
    tck = 1'b0;
    #(TCK_PHASE_NS);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = tck_running ? ~tck : 1'b0;
    end
  end

  // trst_n falls just after time 0, since an edge-triggered model of the
  // TAP's asynchronous reset does not act on a reset that starts low.
  initial begin
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    trst_n    = 1'b1;
    #(0.1);
    trst_n    = 1'b0;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          cmd_valid;
  logic [63:0]   cmd_data;
  logic [2047:0] col_in_data;
  logic [2047:0] col_out_data;
  logic [7:0]    col_out_valid;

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

  logic          test_mode = 1'b0;
  logic          scan_en   = 1'b0;
  logic [8:0]    scan_in   = '0;
  logic [75:0]   scan_out;

  initial begin
    cmd_valid   = 1'b0;
    cmd_data    = '0;
    col_in_data = '0;
  end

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // TDO in TAP reset
  // ==========================================================================

  // tdo is 0 while trst_n is low (TAP document, "Reset values"). It is judged
  // as trst_n rises, once the low level has acted. The rise at time 0, from
  // the unknown start to the first high level, follows no low level and is
  // not judged.
  bit trst_n_was_low = 1'b0;

  always @(negedge trst_n) begin
    trst_n_was_low = 1'b1;
  end

  always @(posedge trst_n) begin
    if (trst_n_was_low && tdo !== 1'b0) begin
      report_error($sformatf("TAP: tdo %b at the end of a trst_n low level, expected 0", tdo));
    end
  end

  // ==========================================================================
  // Bus masters
  // ==========================================================================

  bit checks_on = 1'b0;

  pim_axi_master u_axi (
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .checks_on (checks_on),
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
  // Scoreboard state
  // ==========================================================================

  typedef enum {COMMAND_NORMAL, COMMAND_OPTIONAL, COMMAND_IGNORED} command_kind_t;

  typedef struct {
    logic [63:0]   data;
    logic [2047:0] column;
    int            number;
  } command_t;

  typedef struct {
    int          command;
    int unsigned column_edge;
    int unsigned edge_at;
    int          partition;
    int          macro;
    int          part;
    int unsigned addr;
    logic [63:0] mask;
    logic [63:0] word;
    bit          word_known;
    bit          optional;
  } expected_write_t;

  typedef struct {
    int unsigned column_edge;
    int unsigned last_edge;
    int          writes_left;
    bit          incomplete;
  } column_track_t;

  typedef struct {
    int          command;
    int unsigned edge_at;
    logic [7:0]  mask;
    logic [5:0]  entry;
    bit          optional;
  } expected_output_t;

  typedef struct {
    int unsigned edge_at;
    logic [5:0]  entry;
  } recent_write_t;

  typedef struct {
    realtime     when;
    int unsigned clock_edge;
    string       where;
    int unsigned addr;
    logic [63:0] mask;
  } write_record_t;

  // Command pins
  command_t         command_at [int unsigned];
  logic [2047:0]    column_at  [int unsigned];
  int unsigned      last_command_edge = 0;
  int               commands_sent     = 0;

  // Sequencer model
  logic [31:0]      ucode_model [UCODE_WORDS];
  logic [4:0]       loop_start_model   = '0;
  logic [4:0]       pc_model           = '0;
  logic [2:0]       sticky_model       = '0;
  int unsigned      drop_count_model   = 0;
  bit               accepted_before    = 1'b0;
  int unsigned      last_accepted_edge = 0;
  recent_write_t    recent_writes [$];

  // Multiply-adds in all eight partitions, one a column
  int unsigned      run_first_edge  = 0;
  int unsigned      run_last_edge   = 0;
  int unsigned      run_columns     = 0;
  int unsigned      loop_first_edge = 0;
  int unsigned      loop_last_edge  = 0;
  int unsigned      loop_columns    = 0;

  // Core reset history, in clk edges
  bit               core_pin_low   = 1'b1;
  bit               core_fall_seen = 1'b1;
  int unsigned      core_fall_edge = 0;
  int unsigned      core_rise_edge = 0;

  // Expected effects
  bit               read_edges       [int unsigned];
  expected_write_t  expected_writes  [longint];
  column_track_t    column_tracks    [int];
  expected_output_t expected_outputs [$];
  int unsigned      completion_edges [$];

  // Known VRF contents
  logic [63:0]      shadow_word  [PARTITIONS][4][ENTRIES];
  logic [63:0]      shadow_known [PARTITIONS][4][ENTRIES];

  // MBIST
  bit               bist_window        = 1'b0;
  bit               bist_drop_expected = 1'b0;
  int unsigned      bist_writes [MACROS];

  int               macro_index_of [string];
  bit               trace_commands = 1'b0;

  // Check counts
  int unsigned      commands_taken   = 0;
  int unsigned      writes_matched   = 0;
  int unsigned      reads_matched    = 0;
  int unsigned      outputs_matched  = 0;
  int unsigned      columns_timed    = 0;

  // Model vectors
  bit               case_mode        = 1'b0;
  int               case_events      = 0;
  int               case_event_index = 0;
  logic [63:0]      vector_command [MAX_COMMANDS];
  logic [15:0]      vector_gap     [MAX_COMMANDS];
  logic [2047:0]    vector_column  [MAX_COMMANDS];
  logic [2047:0]    vector_output  [MAX_EVENTS];
  logic [7:0]       vector_valid   [MAX_EVENTS];
  logic [31:0]      vector_ucode   [UCODE_WORDS];
  logic [31:0]      vector_ctrl    [1];
  logic [31:0]      vector_status  [1];
  logic [31:0]      vector_count   [2];

  initial begin
    for (int i = 0; i < UCODE_WORDS; i++) begin
      ucode_model[i] = '0;
    end
    for (int i = 0; i < MACROS; i++) begin
      bist_writes[i] = 0;
    end
    forget_vrf();
  end

  // ==========================================================================
  // Functions
  // ==========================================================================

  // Column value held in word bits [16j+15:16j] of macro m
  function automatic int value_of(input int macro, input int j);
    return 2 * macro + (j & 1) + 8 * (j >> 1);
  endfunction

  // Part p takes fields 2p and 2p+1 of every macro at 8 lanes, field p at 4.
  function automatic logic [63:0] part_mask(input int part);
    logic [63:0] mask;

    mask = '0;
    for (int j = 0; j < 4; j++) begin
      if (j * PARTS / 4 == part) begin
        mask[16 * j +: 16] = '1;
      end
    end
    return mask;
  endfunction

  // x * 1.0 + (-0) and (-0) * 1.0 + b both return the operand itself, with
  // subnormals flushed to a zero of their sign and NaNs made canonical.
  function automatic logic [15:0] copied_value(input logic [15:0] value);
    if (value[14:10] == 5'h1F && value[9:0] != '0) begin
      return FP16_QNAN;
    end
    if (value[14:10] == 5'h00) begin
      return {value[15], 15'h0000};
    end
    return value;
  endfunction

  function automatic logic [63:0] loaded_word(input logic [255:0] values, input int macro);
    logic [63:0] word;

    for (int j = 0; j < 4; j++) begin
      word[16 * j +: 16] = copied_value(values[16 * value_of(macro, j) +: 16]);
    end
    return word;
  endfunction

  function automatic logic [2047:0] random_column();
    logic [2047:0] column;

    for (int i = 0; i < 64; i++) begin
      column[32 * i +: 32] = $urandom;
    end
    return column;
  endfunction

  function automatic logic [63:0] random_command_bits();
    return {$urandom, $urandom};
  endfunction

  function automatic longint write_key(input int unsigned edge_at, input int partition, input int macro);
    return (longint'(edge_at) << 5) | longint'(4 * partition + macro);
  endfunction

  function automatic int find_digit_after(input string text, input string label);
    for (int i = 0; i + label.len() < text.len(); i++) begin
      if (text.substr(i, i + label.len() - 1) == label && text[i + label.len()] >= 8'h30 &&
          text[i + label.len()] <= 8'h39) begin
        return text[i + label.len()] - 8'h30;
      end
    end
    return -1;
  endfunction

  // Macro 4p+m from its instance path
  function automatic int locate_macro(input string where);
    int partition;
    int slice;

    if (macro_index_of.exists(where)) begin
      return macro_index_of[where];
    end
    partition = find_digit_after(where, "u_partition");
    slice     = find_digit_after(where, "u_slice");
    macro_index_of[where] = (partition >= 0 && partition < PARTITIONS && slice >= 0 && slice < 4) ?
                            4 * partition + slice : -1;
    return macro_index_of[where];
  endfunction

  function automatic void forget_vrf();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int m = 0; m < 4; m++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          shadow_word[p][m][e]  = '0;
          shadow_known[p][m][e] = '0;
        end
      end
    end
  endfunction

  // March C- leaves every word at the all-0 background.
  function automatic void vrf_cleared();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int m = 0; m < 4; m++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          shadow_word[p][m][e]  = '0;
          shadow_known[p][m][e] = '1;
        end
      end
    end
  endfunction

  function automatic logic [31:0] status_expected();
    return {15'h0, 1'b0, 3'h0, pc_model, 5'h00, sticky_model};
  endfunction

  function automatic logic [31:0] instruction(input logic [2:0] op, input logic [5:0] dst,
                                              input logic [5:0] srca, input logic [5:0] srcb,
                                              input bit last);
    return {8'($urandom), last, 2'b00, srcb, srca, dst, op};
  endfunction

  function automatic logic [63:0] step_command(input logic [7:0] mask);
    logic [63:0] data;

    data       = random_command_bits();
    data[0]    = 1'b0;
    data[13:6] = mask;
    return data;
  endfunction

  function automatic logic [63:0] jump_command(input logic [4:0] target);
    logic [63:0] data;

    data      = random_command_bits();
    data[0]   = 1'b1;
    data[5:1] = target;
    return data;
  endfunction

  function automatic real edge_time_ns(input int unsigned edge_at);
    return clock_low_ns + (edge_at - 1) * (clock_low_ns + clock_high_ns);
  endfunction

  // ==========================================================================
  // Sequencer model
  // ==========================================================================

  function automatic command_kind_t command_kind(input int unsigned edge_at);
    if (core_fall_seen && edge_at >= core_fall_edge) begin
      if (edge_at <= core_fall_edge + 1) begin
        return COMMAND_OPTIONAL;
      end
      if (core_pin_low || edge_at <= core_rise_edge + 1) begin
        return COMMAND_IGNORED;
      end
      if (edge_at == core_rise_edge + 2) begin
        return COMMAND_OPTIONAL;
      end
    end
    return COMMAND_NORMAL;
  endfunction

  // An effect after the second edge of a later rst_n fall may be cut short.
  function automatic bit effect_optional(input int unsigned command_edge, input int unsigned edge_at);
    return core_fall_seen && core_fall_edge > command_edge && edge_at > core_fall_edge + 1;
  endfunction

  function automatic void expect_writes(input int unsigned edge_at, input command_t command,
                                        input logic [31:0] word, input bit optional);
    expected_write_t record;
    column_track_t   track;
    logic [7:0]      mask;

    mask              = command.data[13:6];
    track.column_edge = edge_at + COLUMN_DELAY;
    track.last_edge   = 0;
    track.writes_left = 0;
    track.incomplete  = optional;

    for (int p = 0; p < PARTITIONS; p++) begin
      if (mask[p]) begin
        for (int q = 0; q < PARTS; q++) begin
          for (int m = 0; m < 4; m++) begin
            record.command     = command.number;
            record.column_edge = track.column_edge;
            record.edge_at     = track.column_edge + 6 + q;
            record.partition   = p;
            record.macro       = m;
            record.part        = q;
            record.addr        = word[8:3];
            record.mask        = part_mask(q);
            record.word_known  = word[2:0] == OP_LD;
            record.word        = loaded_word(command.column[256 * p +: 256], m);
            record.optional    = optional || effect_optional(edge_at, record.edge_at);
            if (expected_writes.exists(write_key(record.edge_at, p, m))) begin
              report_error($sformatf("testbench: two writes expected at edge %0d in macro %0d",
                                     record.edge_at, 4 * p + m));
            end
            expected_writes[write_key(record.edge_at, p, m)] = record;
            track.writes_left++;
          end
        end
      end
    end
    if (track.writes_left > 0) begin
      column_tracks[command.number] = track;
    end
  endfunction

  function automatic void process_command(input int unsigned edge_at, input command_t command);
    command_kind_t kind;
    logic [31:0]   word;
    logic [2:0]    op;
    logic [7:0]    mask;
    bit            optional;

    kind = command_kind(edge_at);
    if (trace_commands) begin
      $display("edge %0d: command %0d %016h %s, pc %0d", edge_at, command.number, command.data, kind.name(), pc_model);
    end
    if (kind == COMMAND_IGNORED) begin
      return;
    end
    optional = kind == COMMAND_OPTIONAL;
    commands_taken++;

    // Dropped
    if (bist_drop_expected) begin
      if (drop_count_model < 16'hFFFF) begin
        drop_count_model++;
      end
      sticky_model[STATUS_BIST_DROP] = 1'b1;
      return;
    end
    if (accepted_before && edge_at - last_accepted_edge < PARTS) begin
      if (!optional) begin
        sticky_model[STATUS_SPACING] = 1'b1;
      end
      return;
    end
    accepted_before    = 1'b1;
    last_accepted_edge = edge_at;

    // Jump
    if (command.data[0]) begin
      pc_model    = command.data[5:1];
      run_columns = 0;
      return;
    end

    // Step
    word     = ucode_model[pc_model];
    pc_model = word[23] ? loop_start_model : pc_model + 5'd1;
    op       = word[2:0];
    mask     = command.data[13:6];

    if ((op == OP_MAD || op == OP_ACC) && mask == 8'hFF && !optional) begin
      if (run_columns == 0 || edge_at != run_last_edge + PARTS) begin
        run_first_edge = edge_at;
        run_columns    = 0;
      end
      run_last_edge = edge_at;
      run_columns++;
      if (run_columns > loop_columns) begin
        loop_first_edge = run_first_edge;
        loop_last_edge  = run_last_edge;
        loop_columns    = run_columns;
      end
    end else begin
      run_columns = 0;
    end

    if (LANES == 8 && (op == OP_MUL || op == OP_MAD || op == OP_ACC) && !word[21]) begin
      foreach (recent_writes[i]) begin
        if ((edge_at - recent_writes[i].edge_at == 2 || edge_at - recent_writes[i].edge_at == 3) &&
            recent_writes[i].entry == word[14:9] && !optional) begin
          sticky_model[STATUS_HAZARD] = 1'b1;
        end
      end
    end

    if (op == OP_LD || op == OP_ADD || op == OP_MUL || op == OP_MAD || op == OP_ACC) begin
      recent_write_t recent;

      recent.edge_at = edge_at;
      recent.entry   = word[8:3];
      recent_writes.push_back(recent);
      while (recent_writes.size() > 4) begin
        void'(recent_writes.pop_front());
      end
      expect_writes(edge_at, command, word, optional);
    end

    if (op == OP_WR && mask != '0) begin
      expected_output_t output_event;

      output_event.command  = command.number;
      output_event.edge_at  = edge_at + OUTPUT_DELAY;
      output_event.mask     = mask;
      output_event.entry    = word[20:15];
      output_event.optional = optional || effect_optional(edge_at, output_event.edge_at);
      expected_outputs.push_back(output_event);
    end
  endfunction

  function automatic void reset_sequencer_model();
    pc_model         = '0;
    sticky_model     = '0;
    drop_count_model = 0;
    accepted_before  = 1'b0;
    recent_writes.delete();
  endfunction

  // ==========================================================================
  // VRF write checks
  // ==========================================================================

  function automatic void close_write(input expected_write_t record, input bit written,
                                      input int unsigned edge_at);
    column_track_t track;
    int unsigned   latency;

    if (!column_tracks.exists(record.command)) begin
      return;
    end
    track = column_tracks[record.command];
    track.writes_left--;
    if (written && edge_at > track.last_edge) begin
      track.last_edge = edge_at;
    end
    if (!written) begin
      track.incomplete = 1'b1;
    end
    column_tracks[record.command] = track;
    if (track.writes_left > 0) begin
      return;
    end

    column_tracks.delete(record.command);
    if (track.incomplete) begin
      return;
    end
    latency = track.last_edge - track.column_edge;
    completion_edges.push_back(track.last_edge);
    columns_timed++;
    assert (latency <= LATENCY_LIMIT)
      else report_error($sformatf("latency: column at edge %0d reached its last VRF write after %0d cycles, over %0d",
                                  track.column_edge, latency, LATENCY_LIMIT));
    assert (latency == WRITE_LATENCY)
      else report_error($sformatf("latency: column at edge %0d reached its last VRF write after %0d edges, not %0d",
                                  track.column_edge, latency, WRITE_LATENCY));
  endfunction

  function automatic void check_write(input write_record_t write_record);
    expected_write_t record;
    longint          key;
    int              macro;
    int              p;
    int              m;

    macro = locate_macro(write_record.where);
    if (macro < 0) begin
      report_error($sformatf("VRF write from an unknown macro path %s", write_record.where));
      return;
    end
    p   = macro / 4;
    m   = macro % 4;
    key = write_key(write_record.clock_edge, p, m);

    // Every write of an operation or of MBIST carries a mask, so a write
    // cycle with none comes from a part that was never issued.
    if (write_record.mask == '0) begin
      report_error($sformatf("VRF write with an empty mask in partition %0d macro %0d at edge %0d: entry %0d",
                             p, m, write_record.clock_edge, write_record.addr));
      return;
    end

    if (expected_writes.exists(key)) begin
      record = expected_writes[key];
      expected_writes.delete(key);
      if (write_record.addr != record.addr || write_record.mask != record.mask) begin
        report_error($sformatf("VRF write in partition %0d macro %0d at edge %0d: entry %0d mask %016h, expected entry %0d mask %016h (command %0d)",
                               p, m, write_record.clock_edge, write_record.addr, write_record.mask,
                               record.addr, record.mask, record.command));
      end else begin
        shadow_word[p][m][record.addr] = (shadow_word[p][m][record.addr] & ~record.mask) |
                                         (record.word & record.mask);
        if (record.word_known) begin
          shadow_known[p][m][record.addr] |= record.mask;
        end else begin
          shadow_known[p][m][record.addr] &= ~record.mask;
        end
      end
      writes_matched++;
      close_write(record, 1'b1, write_record.clock_edge);
    end else if (bist_window) begin
      if (write_record.mask != '1) begin
        report_error($sformatf("MBIST write to partition %0d macro %0d with mask %016h", p, m, write_record.mask));
      end
      bist_writes[macro]++;
    end else begin
      report_error($sformatf("unexpected VRF write in partition %0d macro %0d at edge %0d (%.3f ns): entry %0d mask %016h",
                             p, m, write_record.clock_edge, write_record.when, write_record.addr, write_record.mask));
    end
  endfunction

  function automatic void expire_writes(input int unsigned edge_now);
    expected_write_t record;
    longint          key;

    while (expected_writes.first(key) && expected_writes[key].edge_at <= edge_now) begin
      record = expected_writes[key];
      expected_writes.delete(key);
      if (!record.optional) begin
        report_error($sformatf("missing VRF write: partition %0d macro %0d part %0d entry %0d due at edge %0d (column at edge %0d, command %0d)",
                               record.partition, record.macro, record.part, record.addr, record.edge_at,
                               record.column_edge, record.command));
      end
      close_write(record, 1'b0, edge_now);
    end
  endfunction

  // Where a write did not happen in a reset window, the part keeps its old value.
  function automatic void mark_optional_after(input int unsigned edge_at);
    longint key;

    if (expected_writes.first(key)) begin
      do begin
        if (expected_writes[key].edge_at > edge_at) begin
          expected_writes[key].optional = 1'b1;
        end
      end while (expected_writes.next(key));
    end
    foreach (expected_outputs[i]) begin
      if (expected_outputs[i].edge_at > edge_at) begin
        expected_outputs[i].optional = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // VRF read checks
  // ==========================================================================

  // Outside MBIST a macro reads only at edges c-1 and c of a command. Both
  // edges are allowed for every command at the pins, taken or not, so that
  // the check does not rest on the sequencer model.
  function automatic void check_read(input int unsigned edge_at, input string where,
                                     input int unsigned addr);
    int macro;

    if (bist_window) begin
      return;
    end
    if (read_edges.exists(edge_at)) begin
      reads_matched++;
      return;
    end
    macro = locate_macro(where);
    if (macro < 0) begin
      report_error($sformatf("VRF read from an unknown macro path %s", where));
      return;
    end
    report_error($sformatf("VRF read in partition %0d macro %0d at edge %0d (entry %0d), with no command at edge %0d or %0d",
                           macro / 4, macro % 4, edge_at, addr, edge_at - COLUMN_DELAY, edge_at - COLUMN_DELAY + 1));
  endfunction

  // ==========================================================================
  // col_out checks
  // ==========================================================================

  function automatic void compare_with_vectors(input logic [7:0] seen);
    if (case_event_index >= case_events) begin
      report_error($sformatf("col_out event %0d (mask %02h) beyond the %0d events of the vectors",
                             case_event_index, seen, case_events));
      return;
    end
    if (seen != vector_valid[case_event_index]) begin
      report_error($sformatf("col_out event %0d: col_out_valid %02h, vectors expect %02h",
                             case_event_index, seen, vector_valid[case_event_index]));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (seen[p] && vector_valid[case_event_index][p] &&
          col_out_data[256 * p +: 256] != vector_output[case_event_index][256 * p +: 256]) begin
        report_error($sformatf("col_out event %0d partition %0d: data %064h, vectors expect %064h",
                               case_event_index, p, col_out_data[256 * p +: 256],
                               vector_output[case_event_index][256 * p +: 256]));
      end
    end
    case_event_index++;
  endfunction

  function automatic void compare_with_shadow(input expected_output_t expected);
    int          m;
    int          j;
    logic [15:0] value;
    logic [15:0] known;

    for (int p = 0; p < PARTITIONS; p++) begin
      if (expected.mask[p]) begin
        for (int i = 0; i < 16; i++) begin
          m     = (i % 8) / 2;
          j     = (i % 2) + 2 * (i / 8);
          value = shadow_word[p][m][expected.entry][16 * j +: 16];
          known = shadow_known[p][m][expected.entry][16 * j +: 16];
          if (known == 16'hFFFF && col_out_data[256 * p + 16 * i +: 16] != copied_value(value)) begin
            report_error($sformatf("col_out of command %0d partition %0d value %0d: %04h, expected %04h (entry %0d)",
                                   expected.command, p, i, col_out_data[256 * p + 16 * i +: 16],
                                   copied_value(value), expected.entry));
          end
        end
      end
    end
  endfunction

  function automatic void check_outputs(input int unsigned sample_edge);
    expected_output_t expected;
    logic [7:0]       seen;

    seen = col_out_valid;
    while (expected_outputs.size() > 0 && expected_outputs[0].edge_at < sample_edge) begin
      expected = expected_outputs.pop_front();
      report_error($sformatf("testbench: col_out of command %0d left unchecked", expected.command));
    end

    if (expected_outputs.size() > 0 && expected_outputs[0].edge_at == sample_edge) begin
      expected = expected_outputs.pop_front();
      if (seen == '0) begin
        if (!expected.optional) begin
          report_error($sformatf("missing col_out: command %0d, mask %02h due at edge %0d",
                                 expected.command, expected.mask, sample_edge));
        end
      end else if (seen != expected.mask) begin
        report_error($sformatf("col_out_valid %02h at edge %0d, expected %02h (command %0d)",
                               seen, sample_edge, expected.mask, expected.command));
      end else begin
        if (!expected.optional && !case_mode) begin
          compare_with_shadow(expected);
        end
        completion_edges.push_back(sample_edge);
        outputs_matched++;
      end
    end else if (seen != '0) begin
      report_error($sformatf("unexpected col_out_valid %02h at edge %0d", seen, sample_edge));
    end

    if (case_mode && seen != '0) begin
      compare_with_vectors(seen);
    end
  endfunction

  // ==========================================================================
  // Pins, once a cycle at the falling edge of clk
  // ==========================================================================

  always @(negedge clk) begin
    int unsigned edge_now;

    edge_now = clock_edge;
    pim_vrf_trace_pkg::next_clock_edge = edge_now + 1;

    // Commands sampled while rst_n was low are taken in before the model resets.
    if (!core_pin_low && core_rise_edge != 0 && edge_now == core_rise_edge) begin
      reset_sequencer_model();
    end
    if (command_at.exists(edge_now)) begin
      if (checks_on) begin
        process_command(edge_now, command_at[edge_now]);
      end
      command_at.delete(edge_now);
      read_edges[edge_now + COLUMN_DELAY - 1] = 1'b1;
      read_edges[edge_now + COLUMN_DELAY]     = 1'b1;
    end
    while (pim_vrf_trace_pkg::read_edge.size() > 0) begin
      int unsigned read_at;
      string       read_where;
      int unsigned read_addr;

      read_at    = pim_vrf_trace_pkg::read_edge.pop_front();
      read_where = pim_vrf_trace_pkg::read_where.pop_front();
      read_addr  = pim_vrf_trace_pkg::read_addr.pop_front();
      if (checks_on) begin
        check_read(read_at, read_where, read_addr);
      end
    end
    read_edges.delete(edge_now);
    while (pim_vrf_trace_pkg::write_edge.size() > 0) begin
      write_record_t write_record;

      write_record.when       = pim_vrf_trace_pkg::write_time.pop_front();
      write_record.clock_edge = pim_vrf_trace_pkg::write_edge.pop_front();
      write_record.where      = pim_vrf_trace_pkg::write_where.pop_front();
      write_record.addr       = pim_vrf_trace_pkg::write_addr.pop_front();
      write_record.mask       = pim_vrf_trace_pkg::write_mask.pop_front();
      if (checks_on) begin
        check_write(write_record);
      end
    end
    if (checks_on) begin
      expire_writes(edge_now);
      check_outputs(edge_now + 1);
    end

    if (command_at.exists(edge_now + 1)) begin
      cmd_valid = 1'b1;
      cmd_data  = command_at[edge_now + 1].data;
    end else begin
      cmd_valid = 1'b0;
      cmd_data  = random_command_bits();
    end
    if (column_at.exists(edge_now + 1)) begin
      col_in_data = column_at[edge_now + 1];
      column_at.delete(edge_now + 1);
    end else begin
      col_in_data = random_column();
    end

    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  function automatic int unsigned first_free_edge();
    return clock_edge + (clk ? 1 : 2);
  endfunction

  task automatic send_command_at(input int unsigned edge_at, input logic [63:0] data,
                                 input logic [2047:0] column);
    command_t command;

    if (edge_at < first_free_edge() || command_at.exists(edge_at)) begin
      report_error($sformatf("testbench: no command slot at edge %0d", edge_at));
      return;
    end
    command.data   = data;
    command.column = column;
    command.number = commands_sent++;
    command_at[edge_at]               = command;
    column_at[edge_at + COLUMN_DELAY] = column;
    if (edge_at > last_command_edge) begin
      last_command_edge = edge_at;
    end
  endtask

  task automatic wait_edge(input int unsigned edge_at);
    while (clock_edge < edge_at) begin
      @(negedge clk);
    end
  endtask

  // Returns at the falling edge after the command has been sampled
  task automatic send_command(input int gap, input logic [63:0] data, input logic [2047:0] column);
    int unsigned edge_at;

    edge_at = last_command_edge + gap;
    if (edge_at < first_free_edge()) begin
      edge_at = first_free_edge();
    end
    send_command_at(edge_at, data, column);
    wait_edge(edge_at);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  function automatic void apply_register_write(input logic [11:0] addr, input logic [31:0] data,
                                               input logic [3:0] strb);
    if (addr[11:7] == '0) begin
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) begin
          ucode_model[addr[6:2]][8 * b +: 8] = data[8 * b +: 8];
        end
      end
    end else if (addr == CTRL_ADDR) begin
      loop_start_model = data[4:0];
    end else if (addr == STATUS_ADDR) begin
      sticky_model &= ~data[2:0];
    end else if (addr == DROP_COUNT_ADDR) begin
      drop_count_model = 0;
    end
  endfunction

  task automatic register_write(input logic [11:0] addr, input logic [31:0] data,
                                input logic [3:0] strb = 4'hF, input logic [1:0] expected = RESP_OKAY);
    axi_result_t result;

    u_axi.write(addr, data, strb, result);
    if (!result.done) begin
      report_error($sformatf("AXI write to %03h got no response", addr));
    end else if (result.resp != expected) begin
      report_error($sformatf("AXI write to %03h: BRESP %b, expected %b", addr, result.resp, expected));
    end else if (expected == RESP_OKAY) begin
      apply_register_write(addr, data, strb);
    end
  endtask

  task automatic register_read(input logic [11:0] addr, output logic [31:0] data,
                               input logic [1:0] expected = RESP_OKAY);
    axi_result_t result;

    u_axi.read(addr, result);
    data = result.data;
    if (!result.done) begin
      report_error($sformatf("AXI read of %03h got no response", addr));
    end else if (result.resp != expected) begin
      report_error($sformatf("AXI read of %03h: RRESP %b, expected %b", addr, result.resp, expected));
    end
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;

    register_read(addr, data);
    if (data !== expected) begin
      report_error($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, expected));
    end
  endtask

  task automatic expect_status(input string what);
    expect_register(STATUS_ADDR, status_expected(), what);
  endtask

  // STATUS without the program counter
  task automatic expect_sticky(input string what);
    logic [31:0] data;

    register_read(STATUS_ADDR, data);
    if ((data & 32'hFFFF_E0FF) !== (status_expected() & 32'hFFFF_E0FF)) begin
      report_error($sformatf("%s: STATUS %08h, expected sticky bits %03b and BIST_BUSY 0",
                             what, data, sticky_model));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // phase: fraction of the cycle after a rising edge at which the pin moves
  task automatic core_reset_fall(input real phase);
    @(posedge clk);
    #(phase * period_ns);
    rst_n          = 1'b0;
    core_pin_low   = 1'b1;
    core_fall_seen = 1'b1;
    core_fall_edge = clock_edge + 1;
    mark_optional_after(core_fall_edge + 1);
    $display("rst_n falls before edge %0d", core_fall_edge);
  endtask

  task automatic core_reset_rise(input int low_edges, input real phase);
    repeat (low_edges) begin
      @(posedge clk);
    end
    #(phase * period_ns);
    rst_n          = 1'b1;
    core_pin_low   = 1'b0;
    core_rise_edge = clock_edge + 1;
    $display("rst_n rises before edge %0d", core_rise_edge);
  endtask

  task automatic axi_reset_fall(input real phase);
    @(posedge axi_clk);
    #(phase * 2.0 * period_ns);
    axi_rst_n        = 1'b0;
    loop_start_model = '0;
  endtask

  // Returns at the first cycle in which the master may present a transfer;
  // the slave must accept it at the coming edge.
  task automatic axi_reset_rise(input int low_edges, input real phase,
                                output int unsigned first_edge);
    repeat (low_edges) begin
      @(posedge axi_clk);
    end
    #(phase * 2.0 * period_ns);
    axi_rst_n  = 1'b1;
    first_edge = axi_rise_edge + 6;
    repeat (2) begin
      @(posedge axi_clk);
    end
  endtask

  task automatic trst_pulse(input real low_ns);
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
  endtask

  function automatic real random_phase();
    return 0.15 + 0.7 * ($urandom_range(0, 1000) / 1000.0);
  endfunction

  task automatic power_up(input bit release_core);
    int unsigned first_edge;

    repeat (6) begin
      @(posedge clk);
    end
    #(0.3 * period_ns);
    trst_n = 1'b1;
    repeat (6) begin
      @(posedge clk);
    end

    // Outputs are judged only once every reset has acted.
    checks_on = 1'b1;
    axi_reset_rise(0, random_phase(), first_edge);
    if (release_core) begin
      core_reset_rise(0, random_phase());
    end
    repeat (6) begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Microcode programs
  // ==========================================================================

  // Copy program of LD and WR pairs
  task automatic load_copy_program(input int base, input int words, input int first_entry,
                                   input bit end_loop);
    logic [5:0] entry;

    for (int i = 0; i < words; i += 2) begin
      entry = 6'((first_entry + 5 * i / 2) % ENTRIES);
      register_write(12'(4 * (base + i)),
                     instruction(OP_LD, entry, 6'($urandom), 6'($urandom), 1'b0));
      register_write(12'(4 * (base + i + 1)),
                     instruction(OP_WR, 6'($urandom), 6'($urandom), entry, end_loop && i + 2 >= words));
    end
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  bit         traffic_stop    = 1'b0;
  bit         traffic_hold    = 1'b0;
  bit         traffic_idle    = 1'b1;
  logic [7:0] traffic_mask    = 8'hFF;
  int         traffic_low     = 0;
  int         traffic_span    = UCODE_WORDS;

  task automatic send_copy_command();
    logic [63:0] data;
    logic [7:0]  mask;
    int          choice;

    choice = $urandom_range(0, 99);
    mask   = 8'($urandom) & traffic_mask;
    if (choice < 12) begin
      mask = traffic_mask;
    end else if (choice < 16) begin
      mask = '0;
    end
    data = step_command(mask);
    if (choice >= 95) begin
      data = jump_command(5'(traffic_low + $urandom_range(0, traffic_span - 1)));
    end
    send_command(PARTS + $urandom_range(0, 3), data, random_column());
  endtask

  task automatic traffic_loop();
    while (!traffic_stop) begin
      if (traffic_hold) begin
        traffic_idle = 1'b1;
        @(negedge clk);
      end else begin
        traffic_idle = 1'b0;
        send_copy_command();
      end
    end
    traffic_idle = 1'b1;
  endtask

  task automatic start_traffic();
    traffic_stop = 1'b0;
    traffic_hold = 1'b0;
    traffic_idle = 1'b0;
    fork
      traffic_loop();
    join_none
  endtask

  // Returns once the last command sent has been taken into the model
  task automatic hold_traffic();
    traffic_hold = 1'b1;
    while (!traffic_idle) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (!traffic_idle) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  // The second command comes one cycle after the first, so it is dropped.
  task automatic send_close_pair(input logic [63:0] first, input logic [63:0] second);
    int unsigned edge_at;

    edge_at = last_command_edge + PARTS;
    if (edge_at < first_free_edge()) begin
      edge_at = first_free_edge();
    end
    send_command_at(edge_at, first, random_column());
    send_command_at(edge_at + 1, second, random_column());
    wait_edge(edge_at + 1);
  endtask

  task automatic drain();
    repeat (OUTPUT_DELAY + 8) begin
      @(negedge clk);
    end
  endtask

  task automatic copy_burst(input int commands);
    for (int i = 0; i < commands; i++) begin
      send_copy_command();
    end
  endtask

  // ==========================================================================
  // Model cases
  // ==========================================================================

  task automatic load_case(input string name, output int commands);
    string folder;

    folder = $sformatf("tests/cases/lanes%0d/%s/", LANES, name);
    vector_count[0] = '0;
    vector_count[1] = '0;
    $readmemh({folder, "count.hex"}, vector_count);
    $readmemh({folder, "ucode.hex"}, vector_ucode);
    $readmemh({folder, "ctrl.hex"}, vector_ctrl);
    $readmemh({folder, "expect_status.hex"}, vector_status);
    commands    = vector_count[0];
    case_events = vector_count[1];
    if (commands < 1 || commands > MAX_COMMANDS || case_events > MAX_EVENTS) begin
      report_error($sformatf("case %s: %0d commands and %0d events cannot be read", name, commands, case_events));
      commands    = 0;
      case_events = 0;
      return;
    end
    $readmemh({folder, "cmd.hex"}, vector_command);
    $readmemh({folder, "gap.hex"}, vector_gap);
    $readmemh({folder, "col.hex"}, vector_column);
    if (case_events > 0) begin
      $readmemh({folder, "expect_out.hex"}, vector_output);
      $readmemh({folder, "expect_valid.hex"}, vector_valid);
    end
  endtask

  task automatic run_case(input string name);
    int          commands;
    int unsigned edge_at;
    logic [31:0] status;

    load_case(name, commands);
    if (commands == 0) begin
      return;
    end
    $display("case %s: %0d commands, %0d col_out events", name, commands, case_events);

    for (int i = 0; i < UCODE_WORDS; i++) begin
      register_write(12'(4 * i), vector_ucode[i]);
    end
    register_write(CTRL_ADDR, vector_ctrl[0]);

    case_mode        = 1'b1;
    case_event_index = 0;
    completion_edges.delete();
    edge_at = first_free_edge() - 1;
    for (int i = 0; i < commands; i++) begin
      edge_at += vector_gap[i];
      send_command_at(edge_at, vector_command[i], vector_column[i]);
    end
    wait_edge(edge_at + OUTPUT_DELAY + 6);

    if (case_event_index != case_events) begin
      report_error($sformatf("case %s: %0d col_out events seen, vectors list %0d", name, case_event_index, case_events));
    end
    register_read(STATUS_ADDR, status);
    if (status !== vector_status[0]) begin
      report_error($sformatf("case %s: STATUS %08h at the end, vectors expect %08h", name, status, vector_status[0]));
    end
    if (status_expected() !== vector_status[0]) begin
      report_error($sformatf("case %s: testbench sequencer model gives STATUS %08h, vectors %08h",
                             name, status_expected(), vector_status[0]));
    end
    case_mode = 1'b0;
  endtask

  task automatic report_throughput(input int unsigned start_edge);
    int   first;
    int   last;
    real  cycles_per_column;

    completion_edges.sort();
    if (completion_edges.size() < 20) begin
      report_error($sformatf("workload: only %0d columns completed", completion_edges.size()));
      return;
    end
    first             = completion_edges.size() / 10;
    last              = completion_edges.size() - 1 - completion_edges.size() / 10;
    cycles_per_column = real'(completion_edges[last] - completion_edges[first]) / (last - first);
    $display("FIGURE column_cycles %.3f", cycles_per_column);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE workload_start_ns %.3f", edge_time_ns(start_edge));
    $display("FIGURE workload_end_ns %.3f", edge_time_ns(completion_edges[completion_edges.size() - 1]));

    // Power window, from the edge that samples the loop's first column to
    // one column interval after its last
    $display("FIGURE workload_loop_columns %0d", loop_columns);
    $display("FIGURE workload_loop_start_ns %.3f", edge_time_ns(loop_first_edge + COLUMN_DELAY));
    $display("FIGURE workload_loop_end_ns %.3f", edge_time_ns(loop_last_edge + COLUMN_DELAY + PARTS));
    if (loop_columns < LOOP_COLUMNS) begin
      report_error($sformatf("workload: %0d columns multiply-added in all eight partitions at the full rate, the peak load needs %0d",
                             loop_columns, LOOP_COLUMNS));
    end
    if (cycles_per_column > PARTS + 0.001) begin
      report_error($sformatf("workload: %.3f cycles per column, the specification's rate is one per %0d",
                             cycles_per_column, PARTS));
    end
  endtask

  // ==========================================================================
  // TAP and MBIST
  // ==========================================================================

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;

    u_jtag.scan_ir(instruction, captured);
    if (captured !== 4'b0001 && !u_jtag.abort) begin
      report_error($sformatf("TAP: IR capture %04b, expected 0001", captured));
    end
  endtask

  task automatic expect_idcode(input string what);
    logic [63:0] data;

    u_jtag.scan_dr(32, 64'($urandom), data);
    if (data[31:0] !== IDCODE && !u_jtag.abort) begin
      report_error($sformatf("%s: IDCODE %08h, expected %08h", what, data[31:0], IDCODE));
    end
  endtask

  task automatic expect_bypass(input string what);
    logic [63:0] pattern;
    logic [63:0] data;

    pattern = {$urandom, $urandom};
    u_jtag.scan_dr(24, pattern, data);
    if (data[23:0] !== {pattern[22:0], 1'b0} && !u_jtag.abort) begin
      report_error($sformatf("%s: BYPASS shifted %06h for %06h", what, data[23:0], pattern[23:0]));
    end
  endtask

  task automatic bist_status(output logic [33:0] status);
    logic [63:0] data;

    tap_instruction(IR_MBIST_STATUS);
    u_jtag.scan_dr(34, '0, data);
    status = data[33:0];
  endtask

  task automatic bist_request(input bit start);
    logic [63:0] data;

    tap_instruction(IR_MBIST_CTRL);
    u_jtag.scan_dr(1, 64'(start), data);
  endtask

  // START 0, then 1
  task automatic bist_start(output int unsigned start_edge);
    bist_request(1'b0);
    for (int i = 0; i < MACROS; i++) begin
      bist_writes[i] = 0;
    end
    bist_window = 1'b1;
    bist_request(1'b1);
    start_edge = u_jtag.update_edge;
  endtask

  task automatic bist_wait_busy(input int unsigned start_edge, output bit busy);
    logic [31:0] status;

    busy = 1'b0;
    while (!busy && clock_edge - start_edge < 300) begin
      register_read(STATUS_ADDR, status);
      busy = status[STATUS_BIST_BUSY];
    end
    if (!busy) begin
      report_error("MBIST: BIST_BUSY not seen within 300 cycles of START");
    end
  endtask

  task automatic bist_wait_idle(input int unsigned start_edge);
    logic [31:0] status;

    status = 32'h1_0000;
    while (status[STATUS_BIST_BUSY] && clock_edge - start_edge <= BIST_CYCLE_LIMIT) begin
      register_read(STATUS_ADDR, status);
    end
    if (status[STATUS_BIST_BUSY]) begin
      report_error($sformatf("MBIST: still busy %0d cycles after START", BIST_CYCLE_LIMIT));
    end else begin
      $display("FIGURE mbist_cycles %0d", clock_edge - start_edge);
    end
  endtask

  task automatic bist_check_result(input logic [31:0] expected_fail, input int unsigned start_edge);
    logic [33:0] status;

    bist_status(status);
    if (clock_edge - start_edge > BIST_CYCLE_LIMIT + 1000) begin
      report_error("MBIST: result read too late to show the limit");
    end
    if (status[32] !== 1'b1 || status[33] !== 1'b0) begin
      report_error($sformatf("MBIST: DONE %b BUSY %b after the run", status[32], status[33]));
    end
    if (status[31:0] !== expected_fail) begin
      report_error($sformatf("MBIST: FAIL %08h, expected %08h", status[31:0], expected_fail));
    end
    bist_window = 1'b0;
    for (int i = 0; i < MACROS; i++) begin
      if (bist_writes[i] != BIST_WRITES) begin
        report_error($sformatf("MBIST: macro %0d took %0d writes, March C- makes %0d", i, bist_writes[i], BIST_WRITES));
      end
    end
  endtask

  task automatic bist_expect_idle(input string what);
    logic [33:0] status;

    bist_status(status);
    if (status !== '0) begin
      report_error($sformatf("%s: MBIST_STATUS %09h, expected no run", what, status));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_forward();
    run_case("forward");
    core_reset_fall(random_phase());
    core_reset_rise(3, random_phase());
    repeat (8) begin
      @(negedge clk);
    end
    run_case("spacing");
  endtask

  task automatic test_workload();
    int unsigned start_edge;

    start_edge = clock_edge;
    run_case("workload");
    report_throughput(start_edge);
  endtask

  // --------------------------------------------------------------------------
  // AXI
  // --------------------------------------------------------------------------

  int unsigned meetings_at_capture = 0;
  int unsigned meetings_at_address = 0;
  int unsigned meetings_at_one_edge = 0;

  // The read data is captured one axi_clk cycle after the AR handshake and
  // holds every write performed up to the AR edge, but not one performed at
  // the capture edge. BVALID marks the edge at which the write is performed.
  task automatic read_meets_write(input logic [11:0] addr, input int address_delay,
                                  input int data_delay, input int read_delay);
    axi_result_t write_result;
    axi_result_t read_result;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic [2:0]  sticky_before;
    string       meeting;

    if (addr == CTRL_ADDR) begin
      data      = {27'($urandom), loop_start_model ^ 5'($urandom_range(1, 31))};
      old_value = {27'd0, loop_start_model};
      new_value = {27'd0, data[4:0]};
    end else if (addr == STATUS_ADDR) begin
      data          = 32'h2;
      old_value     = status_expected();
      sticky_before = sticky_model;
      apply_register_write(addr, data, 4'hF);
      new_value     = status_expected();
      sticky_model  = sticky_before;
    end else begin
      old_value = ucode_model[addr[6:2]];
      data      = old_value ^ $urandom_range(1, 32'hFFFF_FFFF);
      new_value = data;
    end

    fork
      u_axi.write(addr, data, 4'hF, write_result, address_delay, data_delay, 0);
      u_axi.read(addr, read_result, 0, read_delay);
    join
    if (!write_result.done || !read_result.done) begin
      report_error($sformatf("AXI write and read of %03h: no response", addr));
      return;
    end
    apply_register_write(addr, data, 4'hF);

    if (write_result.valid_edge == read_result.address_edge + AXI_EDGES) begin
      meeting = "written at the edge that captures the read data";
      meetings_at_capture++;
      if (write_result.address_edge == read_result.address_edge &&
          write_result.data_edge == read_result.address_edge) begin
        meeting = "AW, W and AR handshakes at one edge";
        meetings_at_one_edge++;
      end
    end else if (write_result.valid_edge == read_result.address_edge) begin
      meeting = "written at the edge of the AR handshake";
      meetings_at_address++;
    end else begin
      meeting = $sformatf("written %0d edges after the AR handshake",
                          int'(write_result.valid_edge) - int'(read_result.address_edge));
    end

    expected = write_result.valid_edge <= read_result.address_edge ? new_value : old_value;
    if (read_result.data !== expected) begin
      report_error($sformatf("%03h %s (AW %0d, W %0d, AR %0d, written %0d): read %08h, expected the %s value %08h",
                             addr, meeting, write_result.address_edge, write_result.data_edge,
                             read_result.address_edge, write_result.valid_edge, read_result.data,
                             expected === new_value ? "new" : "old", expected));
    end
  endtask

  // Each read is presented in the cycle after the previous R handshake.
  task automatic check_read_spacing();
    axi_result_t previous;
    axi_result_t result;
    int          index;
    int          delay;

    u_axi.read(INFO_ADDR, previous);
    for (int i = 0; i < 12; i++) begin
      index = $urandom_range(0, UCODE_WORDS - 1);
      delay = i < 6 ? 0 : $urandom_range(0, 3);
      u_axi.read(12'(4 * index), result, delay, 0, 1'b1);
      if (result.address_edge != previous.response_edge + AXI_EDGES) begin
        report_error($sformatf("read %0d: AR handshake at edge %0d, expected %0d, the edge after the previous R handshake",
                               i, result.address_edge, previous.response_edge + AXI_EDGES));
      end
      if (i < 6 && result.address_edge != previous.address_edge + 3 * AXI_EDGES) begin
        report_error($sformatf("back-to-back reads accepted at edges %0d and %0d, expected three axi_clk cycles apart",
                               previous.address_edge, result.address_edge));
      end
      if (result.data !== ucode_model[index]) begin
        report_error($sformatf("back-to-back read of UCODE[%0d]: %08h, expected %08h", index, result.data, ucode_model[index]));
      end
      previous = result;
    end
  endtask

  task automatic check_register_map();
    axi_result_t write_result;
    axi_result_t read_result;
    logic [31:0] data;
    logic [11:0] bad_reads  [7] = '{12'h080, 12'h0FC, 12'h110, 12'h1FC, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] bad_writes [6] = '{12'h080, 12'h110, 12'h800, 12'h900, 12'h904, 12'hC00};
    logic [3:0]  strobes    [7] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b0000};

    expect_register(INFO_ADDR, INFO_VALUE, "INFO");
    u_axi.write(INFO_ADDR, ~INFO_VALUE, 4'hF, write_result);
    expect_register(INFO_ADDR, INFO_VALUE, "INFO after a write");
    expect_register(DROP_COUNT_ADDR, 32'h0, "DROP_COUNT after reset");
    expect_register(CTRL_ADDR, 32'h0, "CTRL after reset");
    expect_status("STATUS after reset");

    // CTRL
    register_write(CTRL_ADDR, 32'h0000_0015);
    expect_register(CTRL_ADDR, 32'h0000_0015, "CTRL");
    register_write(CTRL_ADDR, 32'hFFFF_FFFF);
    expect_register(CTRL_ADDR, 32'h0000_001F, "CTRL upper bits");
    register_write(CTRL_ADDR, 32'h0);

    // UCODE words and byte strobes
    for (int i = 0; i < UCODE_WORDS; i++) begin
      register_write(12'(4 * i), $urandom);
    end
    for (int i = 0; i < UCODE_WORDS; i++) begin
      expect_register(12'(4 * i), ucode_model[i], "UCODE");
    end
    foreach (strobes[i]) begin
      register_write(12'h01C, $urandom, strobes[i]);
      expect_register(12'h01C, ucode_model[7], $sformatf("UCODE[7] after strobes %04b", strobes[i]));
    end

    // Addresses outside the map
    foreach (bad_reads[i]) begin
      register_read(bad_reads[i], data, RESP_SLVERR);
      if (data !== 32'h0) begin
        report_error($sformatf("read of unmapped %03h returned %08h", bad_reads[i], data));
      end
    end
    foreach (bad_writes[i]) begin
      register_write(bad_writes[i], $urandom, 4'hF, RESP_SLVERR);
    end
    for (int i = 0; i < UCODE_WORDS; i++) begin
      expect_register(12'(4 * i), ucode_model[i], "UCODE after writes outside the map");
    end
    expect_register(CTRL_ADDR, 32'h0, "CTRL after writes outside the map");
    register_write(DROP_COUNT_ADDR, $urandom);
    expect_register(DROP_COUNT_ADDR, 32'h0, "DROP_COUNT after a write");

    // Read latency and spacing
    check_read_spacing();

    // Reads meeting writes on one address
    for (int read_delay = 0; read_delay < 4; read_delay++) begin
      for (int address_delay = 0; address_delay < 3; address_delay++) begin
        for (int data_delay = 0; data_delay < 3; data_delay++) begin
          read_meets_write(12'h024, address_delay, data_delay, read_delay);
          read_meets_write(CTRL_ADDR, address_delay, data_delay, read_delay);
        end
      end
    end
    expect_register(12'h024, ucode_model[9], "UCODE[9] after the meeting writes");
    expect_register(CTRL_ADDR, {27'd0, loop_start_model}, "CTRL after the meeting writes");
    register_write(CTRL_ADDR, 32'h0);

    // Address and data apart, late ready
    data = $urandom;
    u_axi.write(12'h030, data, 4'hF, write_result, 3, 0, 0);
    apply_register_write(12'h030, data, 4'hF);
    data = $urandom;
    u_axi.write(12'h034, data, 4'hF, write_result, 0, 3, 0);
    apply_register_write(12'h034, data, 4'hF);
    data = $urandom;
    u_axi.write(12'h038, data, 4'hF, write_result, 1, 0, 4);
    if (!write_result.done || write_result.resp !== RESP_OKAY) begin
      report_error("AXI write with a late BREADY failed");
    end
    apply_register_write(12'h038, data, 4'hF);
    u_axi.read(12'h030, read_result, 4);
    if (read_result.data !== ucode_model[12]) begin
      report_error($sformatf("UCODE[12] read with a late RREADY: %08h, expected %08h", read_result.data, ucode_model[12]));
    end
    expect_register(12'h034, ucode_model[13], "UCODE[13] written with data first");
    expect_register(12'h038, ucode_model[14], "UCODE[14]");
  endtask

  // Microcode rewritten just before use
  task automatic rewrite_next_word(input int round);
    logic [31:0] word;
    logic [4:0]  index;

    hold_traffic();
    index = pc_model;
    word  = ucode_model[index];
    if (word[2:0] == OP_WR) begin
      word = instruction(OP_LD, 6'(40 + round), 6'($urandom), 6'($urandom), word[23]);
    end else begin
      word = instruction(OP_WR, 6'($urandom), 6'($urandom), word[8:3], word[23]);
    end
    register_write(12'(4 * index), word);
    send_command(1, step_command(8'hFF), random_column());
    drain();
    traffic_hold = 1'b0;
  endtask

  task automatic check_hazard(input int distance);
    logic [4:0]  index;
    logic [31:0] saved_first;
    logic [31:0] saved_second;

    hold_traffic();
    send_command(PARTS, jump_command(5'd2), random_column());
    saved_first  = ucode_model[2];
    saved_second = ucode_model[3];
    register_write(12'h008, instruction(OP_LD, 6'd50, 6'($urandom), 6'($urandom), 1'b0));
    register_write(12'h00C, {8'($urandom), saved_second[23], 2'b00, 6'($urandom), 6'd50, 6'd51, OP_MUL});
    send_command(PARTS + 2, step_command(8'($urandom)), random_column());
    send_command(distance, step_command(8'($urandom)), random_column());
    drain();
    expect_status($sformatf("STATUS after a multiplicand read %0d cycles after its write", distance));
    register_write(12'h008, saved_first);
    register_write(12'h00C, saved_second);
    traffic_hold = 1'b0;
  endtask

  task automatic test_axi();
    check_register_map();

    // Program A runs while program B is written
    load_copy_program(0, 16, 0, 1'b1);
    register_write(CTRL_ADDR, 32'd0);
    traffic_low  = 0;
    traffic_span = 16;
    send_command(PARTS, jump_command(5'd0), random_column());
    start_traffic();
    load_copy_program(16, 16, 21, 1'b1);
    expect_register(INFO_ADDR, INFO_VALUE, "INFO while commands run");
    expect_sticky("STATUS while commands run");

    // Switch to program B, then rewrite A while B runs
    hold_traffic();
    register_write(CTRL_ADDR, 32'd16);
    send_command(PARTS, jump_command(5'd16), random_column());
    traffic_low  = 16;
    traffic_hold = 1'b0;
    load_copy_program(0, 16, 43, 1'b1);
    for (int round = 0; round < 4; round++) begin
      repeat ($urandom_range(10, 40)) begin
        @(negedge clk);
      end
      rewrite_next_word(round);
    end

    // Spacing and its sticky bit
    hold_traffic();
    send_close_pair(step_command(8'($urandom)), step_command(8'hFF));
    drain();
    expect_status("STATUS after a command one cycle after another");
    register_write(STATUS_ADDR, 32'h0);
    expect_status("STATUS after writing 0");
    for (int read_delay = 0; read_delay < 3; read_delay++) begin
      for (int delays = 0; delays < 3; delays++) begin
        if (read_delay + delays > 0) begin
          send_close_pair(step_command(8'($urandom)), step_command(8'hFF));
          drain();
        end
        read_meets_write(STATUS_ADDR, delays == 1, delays == 2, read_delay);
      end
    end
    expect_status("STATUS after clearing SPACING");
    $display("reads met writes %0d times at the capture edge (%0d with all handshakes at one edge), %0d at the AR edge",
             meetings_at_capture, meetings_at_one_edge, meetings_at_address);
    if (meetings_at_capture == 0 || meetings_at_address == 0 || meetings_at_one_edge == 0) begin
      report_error($sformatf("reads met writes %0d times at the capture edge, %0d at the AR edge, %0d with all handshakes at one edge",
                             meetings_at_capture, meetings_at_address, meetings_at_one_edge));
    end
    traffic_hold = 1'b0;

    // Multiplicand hazard
    check_hazard(4);
    if (LANES == 8) begin
      check_hazard(3);
      register_write(STATUS_ADDR, 32'h1);
      check_hazard(2);
    end

    // Back to the rewritten program A
    hold_traffic();
    register_write(CTRL_ADDR, 32'd0);
    send_command(PARTS, jump_command(5'd0), random_column());
    traffic_low  = 0;
    traffic_hold = 1'b0;
    repeat (150) begin
      @(negedge clk);
    end
    stop_traffic();
    drain();
    expect_status("STATUS at the end");
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // rst_n low for low_edges edges with commands in flight; commands sampled
  // in reset and at the 1st and 2nd edges after it are ignored, the one at
  // the 4th is executed.
  task automatic core_reset_with_commands(input int low_edges);
    int unsigned release_edge;

    core_reset_fall(random_phase());
    release_edge = core_fall_edge + low_edges;
    send_command_at(core_fall_edge + 1, step_command(8'hFF), random_column());
    for (int unsigned e = core_fall_edge + 3; e < release_edge; e += PARTS) begin
      send_command_at(e, step_command(8'($urandom) | 8'h01), random_column());
    end
    send_command_at(release_edge, step_command(8'hFF), random_column());
    send_command_at(release_edge + 1, jump_command(5'd9), random_column());
    send_command_at(release_edge + 3, step_command(8'($urandom) | 8'h80), random_column());
    core_reset_rise(low_edges, random_phase());
    if (core_rise_edge != release_edge) begin
      report_error("testbench: rst_n released at the wrong edge");
    end
    wait_edge(release_edge + 3);
  endtask

  task automatic core_reset_in_traffic(input int low_edges);
    repeat ($urandom_range(30, 90)) begin
      @(negedge clk);
    end
    hold_traffic();
    repeat ($urandom_range(0, 8)) begin
      @(negedge clk);
    end
    core_reset_with_commands(low_edges);
    expect_sticky("STATUS after rst_n");
    traffic_hold = 1'b0;
  endtask

  // rst_n during a transfer into clk
  task automatic core_reset_during_transfer(input int cycle);
    axi_result_t write_result;
    axi_result_t read_result;
    logic [11:0] addr;

    hold_traffic();
    send_close_pair(jump_command(5'd0), jump_command(5'd7));
    addr = cycle % 2 ? DROP_COUNT_ADDR : STATUS_ADDR;
    fork
      u_axi.write(addr, 32'h7, 4'hF, write_result);
      u_axi.read(addr, read_result);
      begin
        repeat (cycle) begin
          @(negedge axi_clk);
        end
        core_reset_fall(random_phase());
        core_reset_rise(2, random_phase());
      end
    join
    if (!write_result.done || write_result.resp !== RESP_OKAY || !read_result.done || read_result.resp !== RESP_OKAY) begin
      report_error($sformatf("AXI transfer to %03h with rst_n pulsed in its cycle %0d did not complete", addr, cycle));
    end
    repeat (8) begin
      @(negedge clk);
    end
    expect_status($sformatf("STATUS after rst_n in cycle %0d of a transfer", cycle));
    expect_register(DROP_COUNT_ADDR, 32'h0, "DROP_COUNT after rst_n");
    traffic_hold = 1'b0;
  endtask

  task automatic test_reset_core();
    load_copy_program(0, UCODE_WORDS, 0, 1'b0);
    start_traffic();
    for (int round = 0; round < 6; round++) begin
      core_reset_in_traffic(round < 3 ? 2 : round);
    end
    for (int cycle = 0; cycle < 8; cycle++) begin
      core_reset_during_transfer(cycle);
    end
    repeat (100) begin
      @(negedge clk);
    end
    stop_traffic();
    drain();
    expect_status("STATUS at the end");
  endtask

  // --------------------------------------------------------------------------
  // AXI reset
  // --------------------------------------------------------------------------

  bit          axi_traffic_stop = 1'b0;
  bit          axi_traffic_hold = 1'b0;
  bit          axi_traffic_idle = 1'b1;
  bit          ucode_unsure [UCODE_WORDS];
  logic [31:0] ucode_other  [UCODE_WORDS];

  // Writes change only the reserved bits [31:24], so the program runs the same
  // whether or not an interrupted write took effect.
  task automatic reserved_bits_write(input int index, output axi_result_t result);
    logic [31:0] data;

    data = {8'($urandom), ucode_model[index][23:0]};
    u_axi.write(12'(4 * index), data, 4'hF, result);
    if (result.done) begin
      if (result.resp !== RESP_OKAY) begin
        report_error($sformatf("UCODE[%0d] write: BRESP %b", index, result.resp));
      end
      ucode_model[index]  = data;
      ucode_unsure[index] = 1'b0;
    end else begin
      ucode_other[index]  = data;
      ucode_unsure[index] = 1'b1;
    end
  endtask

  task automatic check_ucode_read(input int index, input axi_result_t result, input string what);
    if (!result.done) begin
      return;
    end
    if (ucode_unsure[index] && result.data === ucode_other[index]) begin
      ucode_model[index] = ucode_other[index];
    end else if (result.data !== ucode_model[index]) begin
      report_error($sformatf("%s: UCODE[%0d] reads %08h, expected %08h", what, index, result.data, ucode_model[index]));
    end
    ucode_unsure[index] = 1'b0;
  endtask

  task automatic axi_traffic_loop();
    axi_result_t result;
    int          index;

    while (!axi_traffic_stop) begin
      if (axi_traffic_hold || !u_axi.reset_n) begin
        axi_traffic_idle = 1'b1;
        @(negedge axi_clk);
      end else begin
        axi_traffic_idle = 1'b0;
        index = $urandom_range(0, UCODE_WORDS - 1);
        case ($urandom_range(0, 2))
          0: begin
            reserved_bits_write(index, result);
          end
          1: begin
            u_axi.read(12'(4 * index), result);
            check_ucode_read(index, result, "background read");
          end
          default: begin
            u_axi.read(INFO_ADDR, result);
            if (result.done && result.data !== INFO_VALUE) begin
              report_error($sformatf("INFO reads %08h", result.data));
            end
          end
        endcase
      end
    end
    axi_traffic_idle = 1'b1;
  endtask

  task automatic start_axi_traffic();
    axi_traffic_stop = 1'b0;
    axi_traffic_hold = 1'b0;
    axi_traffic_idle = 1'b0;
    fork
      axi_traffic_loop();
    join_none
  endtask

  task automatic hold_axi_traffic();
    axi_traffic_hold = 1'b1;
    while (!axi_traffic_idle) begin
      @(negedge axi_clk);
    end
  endtask

  // A write and a read presented in the first cycle after axi_rst_n must be
  // accepted at that cycle's edge.
  task automatic axi_first_access(input int unsigned first_edge, input string what);
    axi_result_t write_result;
    axi_result_t read_result;
    int          index;

    index = $urandom_range(0, UCODE_WORDS - 1);
    fork
      reserved_bits_write(index, write_result);
      u_axi.read(INFO_ADDR, read_result);
    join
    if (write_result.address_edge != first_edge || write_result.data_edge != first_edge ||
        read_result.address_edge != first_edge) begin
      report_error($sformatf("%s: first access accepted at edges %0d/%0d/%0d, expected %0d",
                             what, write_result.address_edge, write_result.data_edge,
                             read_result.address_edge, first_edge));
    end
    if (read_result.data !== INFO_VALUE) begin
      report_error($sformatf("%s: INFO reads %08h", what, read_result.data));
    end
    u_axi.read(12'(4 * index), read_result);
    check_ucode_read(index, read_result, what);
  endtask

  task automatic axi_reset_in_traffic(input int low_edges);
    int unsigned first_edge;

    repeat ($urandom_range(20, 60)) begin
      @(negedge axi_clk);
    end
    axi_traffic_hold = 1'b1;
    axi_reset_fall(random_phase());
    axi_reset_rise(low_edges, random_phase(), first_edge);
    while (!axi_traffic_idle) begin
      @(negedge axi_clk);
    end
    axi_first_access(first_edge, "access after axi_rst_n");
    expect_register(CTRL_ADDR, 32'h0, "CTRL after axi_rst_n");
    axi_traffic_hold = 1'b0;
  endtask

  task automatic axi_reset_during_write(input int cycle);
    axi_result_t result;
    int unsigned first_edge;
    int          index;

    hold_axi_traffic();
    index = $urandom_range(0, UCODE_WORDS - 1);
    fork
      reserved_bits_write(index, result);
      begin
        repeat (cycle) begin
          @(negedge axi_clk);
        end
        axi_reset_fall(random_phase());
        axi_reset_rise(2, random_phase(), first_edge);
      end
    join
    axi_first_access(first_edge, $sformatf("access after axi_rst_n in cycle %0d of a write", cycle));
    begin
      axi_result_t read_result;

      u_axi.read(12'(4 * index), read_result);
      check_ucode_read(index, read_result, $sformatf("write with axi_rst_n in its cycle %0d", cycle));
    end
  endtask

  task automatic axi_reset_during_read(input int cycle);
    axi_result_t result;
    int unsigned first_edge;

    hold_axi_traffic();
    fork
      u_axi.read(INFO_ADDR, result);
      begin
        repeat (cycle) begin
          @(negedge axi_clk);
        end
        axi_reset_fall(random_phase());
        axi_reset_rise(2, random_phase(), first_edge);
      end
    join
    if (result.done && result.data !== INFO_VALUE) begin
      report_error($sformatf("INFO read with axi_rst_n in its cycle %0d returned %08h", cycle, result.data));
    end
    axi_first_access(first_edge, $sformatf("access after axi_rst_n in cycle %0d of a read", cycle));
  endtask

  // The clear of a sticky bit crosses into clk; with axi_rst_n it may be lost
  // only if its response was.
  task automatic axi_reset_during_clear(input int cycle);
    axi_result_t result;
    logic [31:0] status;
    int unsigned first_edge;

    hold_axi_traffic();
    hold_traffic();
    send_close_pair(step_command(8'($urandom)), step_command(8'($urandom)));
    drain();
    fork
      u_axi.write(STATUS_ADDR, 32'h2, 4'hF, result);
      begin
        repeat (cycle) begin
          @(negedge axi_clk);
        end
        axi_reset_fall(random_phase());
        axi_reset_rise(2, random_phase(), first_edge);
      end
    join
    axi_first_access(first_edge, $sformatf("access after axi_rst_n in cycle %0d of a STATUS clear", cycle));
    register_read(STATUS_ADDR, status);
    if (result.done) begin
      sticky_model[STATUS_SPACING] = 1'b0;
    end else if (status[STATUS_SPACING] == 1'b0) begin
      sticky_model[STATUS_SPACING] = 1'b0;
    end
    if (status !== status_expected()) begin
      report_error($sformatf("STATUS %08h after a clear with axi_rst_n in its cycle %0d, expected %08h",
                             status, cycle, status_expected()));
    end
    traffic_hold = 1'b0;
  endtask

  task automatic test_reset_axi();
    int unsigned first_edge;

    for (int i = 0; i < UCODE_WORDS; i++) begin
      ucode_unsure[i] = 1'b0;
      ucode_other[i]  = '0;
    end
    load_copy_program(0, UCODE_WORDS, 0, 1'b0);
    start_traffic();
    start_axi_traffic();
    for (int round = 0; round < 4; round++) begin
      axi_reset_in_traffic(2 + round % 2);
    end
    for (int cycle = 0; cycle < 8; cycle++) begin
      axi_reset_during_write(cycle);
    end
    for (int cycle = 0; cycle < 6; cycle++) begin
      axi_reset_during_read(cycle);
    end
    for (int cycle = 0; cycle < 6; cycle++) begin
      axi_reset_during_clear(cycle);
    end

    // CTRL returns to 0
    hold_axi_traffic();
    register_write(CTRL_ADDR, 32'h13);
    expect_register(CTRL_ADDR, 32'h13, "CTRL");
    axi_reset_fall(random_phase());
    axi_reset_rise(2, random_phase(), first_edge);
    axi_first_access(first_edge, "access after axi_rst_n");
    expect_register(CTRL_ADDR, 32'h0, "CTRL after axi_rst_n");

    axi_traffic_stop = 1'b1;
    axi_traffic_hold = 1'b0;
    stop_traffic();
    drain();
    expect_status("STATUS at the end");
  endtask

  // --------------------------------------------------------------------------
  // All resets together
  // --------------------------------------------------------------------------

  bit jtag_traffic_stop = 1'b0;
  bit jtag_traffic_hold = 1'b0;
  bit jtag_traffic_idle = 1'b1;

  task automatic jtag_traffic_loop();
    while (!jtag_traffic_stop) begin
      if (jtag_traffic_hold) begin
        jtag_traffic_idle = 1'b1;
        #(TCK_PERIOD_NS);
      end else begin
        jtag_traffic_idle = 1'b0;
        if ($urandom_range(0, 1)) begin
          tap_instruction(IR_IDCODE);
          expect_idcode("background IDCODE");
        end else begin
          tap_instruction(IR_BYPASS);
          expect_bypass("background BYPASS");
        end
      end
    end
    jtag_traffic_idle = 1'b1;
  endtask

  task automatic test_reset_all();
    int unsigned first_edge;

    load_copy_program(0, UCODE_WORDS, 0, 1'b0);
    u_jtag.go_idle();
    start_traffic();
    start_axi_traffic();
    fork
      jtag_traffic_loop();
    join_none

    for (int round = 0; round < 5; round++) begin
      repeat ($urandom_range(40, 160)) begin
        @(negedge clk);
      end
      hold_traffic();
      repeat ($urandom_range(0, 8)) begin
        @(negedge clk);
      end
      axi_traffic_hold  = 1'b1;
      jtag_traffic_hold = 1'b1;
      u_jtag.abort      = 1'b1;

      fork
        core_reset_with_commands(2);
        begin
          #($urandom_range(0, 1000) / 1000.0 * period_ns);
          axi_reset_fall(random_phase());
          axi_reset_rise(2, random_phase(), first_edge);
          while (!axi_traffic_idle) begin
            @(negedge axi_clk);
          end
          axi_first_access(first_edge, "access after all resets");
        end
        begin
          #($urandom_range(0, 1000) / 1000.0 * period_ns);
          trst_pulse(TRST_LOW_NS);
          while (!jtag_traffic_idle) begin
            #(1.0);
          end
          u_jtag.abort = 1'b0;
          u_jtag.go_idle();
          expect_idcode("IDCODE after all resets");
        end
      join

      expect_register(CTRL_ADDR, 32'h0, "CTRL after all resets");
      expect_sticky("STATUS after all resets");
      traffic_hold      = 1'b0;
      axi_traffic_hold  = 1'b0;
      jtag_traffic_hold = 1'b0;
    end

    jtag_traffic_stop = 1'b1;
    axi_traffic_stop  = 1'b1;
    stop_traffic();
    while (!jtag_traffic_idle || !axi_traffic_idle) begin
      @(negedge clk);
    end
    drain();
    expect_status("STATUS at the end");
  endtask

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------

  task automatic test_tap();
    logic [63:0] data;
    logic [3:0]  captured;

    load_copy_program(0, UCODE_WORDS, 0, 1'b0);
    start_traffic();
    repeat (300) begin
      @(negedge clk);
    end
    expect_sticky("STATUS with tck stopped since trst_n");

    // First tck cycles after trst_n
    tck_running = 1'b1;
    u_jtag.go_idle();
    expect_idcode("IDCODE after trst_n");
    tap_instruction(IR_BYPASS);
    expect_bypass("BYPASS");
    tap_instruction(4'b0000);
    expect_bypass("instruction 0000");
    tap_instruction(4'b0110);
    expect_bypass("instruction 0110");
    tap_instruction(IR_MBIST_CTRL);
    u_jtag.scan_dr(1, '0, data);
    if (data[0] !== 1'b0) begin
      report_error("TAP: MBIST_CTRL START captured as 1 after trst_n");
    end
    bist_expect_idle("MBIST_STATUS after trst_n");
    tap_instruction(IR_IDCODE);
    expect_idcode("IDCODE selected again");

    // Pause states
    u_jtag.scan_dr_paused(32, 64'($urandom), data);
    if (data[31:0] !== IDCODE) begin
      report_error($sformatf("TAP: IDCODE %08h through Pause-DR, expected %08h", data[31:0], IDCODE));
    end
    u_jtag.scan_ir_paused(IR_BYPASS, captured);
    if (captured !== 4'b0001) begin
      report_error($sformatf("TAP: IR capture %04b through Pause-IR, expected 0001", captured));
    end
    expect_bypass("BYPASS loaded through Pause-IR");
    u_jtag.scan_ir_paused(IR_IDCODE, captured);
    expect_idcode("IDCODE loaded through Pause-IR");

    // Test-Logic-Reset through TMS
    tap_instruction(IR_BYPASS);
    u_jtag.reset_by_tms();
    u_jtag.go_idle();
    expect_idcode("IDCODE after five TMS ones");

    // trst_n with tck stopped in Shift-DR
    tap_instruction(IR_BYPASS);
    u_jtag.enter_shift_dr();
    tck_running = 1'b0;
    #(2.0 * TCK_PERIOD_NS);
    trst_pulse(TRST_LOW_NS);
    #(TCK_PERIOD_NS);
    tck_running = 1'b1;
    u_jtag.go_idle();
    expect_idcode("IDCODE after trst_n in Shift-DR");
    bist_expect_idle("MBIST_STATUS at the end");

    stop_traffic();
    drain();
    expect_status("STATUS at the end");
  endtask

  // --------------------------------------------------------------------------
  // MBIST
  // --------------------------------------------------------------------------

  task automatic bist_full_run(input logic [31:0] expected_fail, input bit with_commands);
    int unsigned start_edge;
    int unsigned stop_edge;
    bit          busy;

    bist_start(start_edge);
    bist_wait_busy(start_edge, busy);
    if (with_commands && busy) begin
      bist_drop_expected = 1'b1;
      stop_edge          = clock_edge + 300;
      while (clock_edge < stop_edge) begin
        send_copy_command();
      end
      @(negedge clk);
      bist_drop_expected = 1'b0;
    end
    bist_wait_idle(start_edge);
    bist_check_result(expected_fail, start_edge);
    vrf_cleared();
  endtask

  task automatic test_mbist();
    int unsigned start_edge;
    bit          busy;

    // START made in reset
    load_copy_program(0, UCODE_WORDS, 0, 1'b0);
    bist_request(1'b1);
    repeat (500) begin
      @(negedge clk);
    end
    core_reset_rise(0, random_phase());
    repeat (1500) begin
      @(negedge clk);
    end
    expect_status("STATUS after a START made in reset");
    bist_expect_idle("MBIST_STATUS after a START made in reset");

    // Dropped commands during a run
    start_traffic();
    repeat (200) begin
      @(negedge clk);
    end
    hold_traffic();
    drain();
    bist_full_run('0, 1'b1);
    expect_register(DROP_COUNT_ADDR, drop_count_model, "DROP_COUNT after MBIST");
    expect_status("STATUS after MBIST with commands");
    register_write(DROP_COUNT_ADDR, 32'h0);
    register_write(STATUS_ADDR, 32'h4);
    expect_register(DROP_COUNT_ADDR, 32'h0, "DROP_COUNT cleared");
    expect_status("STATUS after clearing BIST_DROP");

    // All-0 background afterwards
    traffic_hold = 1'b0;
    repeat (200) begin
      @(negedge clk);
    end

    // rst_n during a run
    hold_traffic();
    drain();
    bist_start(start_edge);
    bist_wait_busy(start_edge, busy);
    repeat (150) begin
      @(negedge clk);
    end
    core_reset_fall(random_phase());
    core_reset_rise(2, random_phase());
    repeat (14) begin
      @(negedge clk);
    end
    bist_window = 1'b0;
    forget_vrf();
    repeat (1500) begin
      @(negedge clk);
    end
    expect_status("STATUS after rst_n during MBIST");
    bist_expect_idle("MBIST_STATUS after rst_n during MBIST");

    // Fresh request
    bist_full_run('0, 1'b0);
    traffic_hold = 1'b0;
    repeat (200) begin
      @(negedge clk);
    end
    stop_traffic();
    drain();
    expect_status("STATUS at the end");
  endtask

  task automatic test_mbist_fault();
    int macro;

    macro = locate_macro(pim_vrf_trace_pkg::fault_macro);
    if (macro < 0) begin
      report_error($sformatf("mbist_fault needs +fault_macro=u_partition<p>.u_slice<m>, got \"%s\"",
                             pim_vrf_trace_pkg::fault_macro));
      return;
    end
    traffic_mask = ~(8'h01 << (macro / 4));
    load_copy_program(0, UCODE_WORDS, 0, 1'b0);
    start_traffic();
    repeat (300) begin
      @(negedge clk);
    end
    hold_traffic();
    drain();
    bist_full_run(32'h1 << macro, 1'b0);
    traffic_hold = 1'b0;
    repeat (100) begin
      @(negedge clk);
    end
    stop_traffic();
    drain();
    expect_status("STATUS at the end");
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (expected_writes.size() > 0 || expected_outputs.size() > 0) begin
      report_error($sformatf("%0d VRF writes and %0d col_out events still expected at the end",
                             expected_writes.size(), expected_outputs.size()));
    end
    $display("checked %0d commands, %0d VRF writes, %0d VRF reads, %0d column latencies, %0d col_out events",
             commands_taken, writes_matched, reads_matched, columns_timed, outputs_matched);
    $display("FIGURE cycles %0d", clock_edge);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    report_error($sformatf("watchdog: no verdict after %.0f ns", WATCHDOG_NS));
    finish_run();
  end

  initial begin : main
    string test_name;
    string text;
    int    number;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ops";
    end
    if ($value$plusargs("seed=%d", number)) begin
      void'($urandom(number));
    end
    if ($value$plusargs("fault_macro=%s", text)) begin
      pim_vrf_trace_pkg::fault_macro = text;
    end
    if ($value$plusargs("fault_bit=%d", number)) begin
      pim_vrf_trace_pkg::fault_bit = number;
    end
    trace_commands = $test$plusargs("trace");
    tck_running    = test_name != "tap";
    $display("test %s, LANES %0d, clk period %.3f ns", test_name, LANES, period_ns);

    power_up(test_name != "mbist");
    if (tck_running) begin
      u_jtag.go_idle();
    end

    case (test_name)
      "ops", "special", "accumulate": run_case(test_name);
      "forward":                      test_forward();
      "workload":                     test_workload();
      "axi":                          test_axi();
      "reset_core":                   test_reset_core();
      "reset_axi":                    test_reset_axi();
      "reset_all":                    test_reset_all();
      "tap":                          test_tap();
      "mbist":                        test_mbist();
      "mbist_fault":                  test_mbist_fault();
      default:                        report_error($sformatf("unknown test %s", test_name));
    endcase

    drain();
    finish_run();
  end

endmodule
