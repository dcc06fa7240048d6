// ============================================================================
// scan_shift_tb.sv  --  Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_netlist_params.svh"

  logic                    clk       = 1'b0;
  logic                    rst_n     = 1'b0;
  logic                    trst_n    = 1'b0;
  logic                    test_mode = 1'b1;
  logic                    scan_en   = 1'b1;
  logic [SCAN_INPUTS-1:0]  scan_in   = '0;
  wire  [SCAN_OUTPUTS-1:0] scan_out;
  wire                     element_value [ELEMENTS];

  `include "scan_netlist.svh"

  // --------------------------------------------------------------------------
  // Chain tables
  // --------------------------------------------------------------------------
  typedef struct {
    string unit;
    int    chain;
    int    input_bit;
    int    output_bit;
    int    first;
    int    length;
    int    flops;
    int    checks;
    int    mismatches;
  } chain_t;

  chain_t chains [$];
  int     member_element [$];
  int     member_flops [$];
  bit     member_lockup [$];

  string  element_name [ELEMENTS];
  bit     element_lockup [ELEMENTS];
  bit     element_used [ELEMENTS];
  int     element_index [string];

  logic [SCAN_INPUTS-1:0] history [$];

  int errors     = 0;
  int mismatches = 0;
  int reported   = 0;

  function automatic string strip_escapes(string text);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\") begin
        result = {result, string'(text[i])};
      end
    end
    return result;
  endfunction

  function automatic string unit_label(string unit);
    return unit == "-" ? "" : {" of ", unit};
  endfunction

  function automatic void fail(string message);
    if (errors < 20) begin
      $display("scan_shift: error: %s", message);
    end
    errors++;
  endfunction

  // Netlist elements, one "name kind" line each in tap order
  task automatic read_elements(string path);
    int    file;
    int    count = 0;
    string line;
    string name;
    string kind;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s %s", name, kind) != 2 || count >= ELEMENTS) begin
        fail({"unparsed element line: ", line});
        continue;
      end
      element_name[count]   = name;
      element_lockup[count] = kind == "lockup";
      element_index[name]   = count;
      count++;
    end
    $fclose(file);
    if (count != ELEMENTS) begin
      fail($sformatf("%s lists %0d elements, the netlist has %0d", path, count, ELEMENTS));
    end
  endtask

  // Chain description of one block instance (or of the top's own chains)
  task automatic read_description(string prefix, string path, int output_base, int chain_count);
    int     file;
    int     fields;
    int     chain;
    int     position;
    int     current = -1;
    string  line;
    string  kind;
    string  name;
    string  clock;
    string  key;
    chain_t entry;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %s %s %s", chain, position, kind, name, clock);
      if (fields != 5 || !(kind inside {"flop", "lockup"})) begin
        fail({"unparsed description line: ", line});
        continue;
      end
      if (chain != current) begin
        if (chain != current + 1 || chain >= chain_count) begin
          fail($sformatf("%s: chain %0d out of order", path, chain));
        end
        current           = chain;
        entry.unit        = prefix;
        entry.chain       = chain;
        entry.input_bit   = chain;
        entry.output_bit  = output_base + chain;
        entry.first       = member_element.size();
        entry.length      = 0;
        entry.flops       = 0;
        entry.checks      = 0;
        entry.mismatches  = 0;
        chains.push_back(entry);
      end
      if (position != chains[$].length + 1) begin
        fail($sformatf("%s: chain %0d position %0d out of order", path, chain, position));
      end

      key = prefix == "-" ? strip_escapes(name) : {prefix, "/", strip_escapes(name)};
      if (!element_index.exists(key)) begin
        fail({"not a scan element of the netlist: ", key});
        continue;
      end
      if (element_used[element_index[key]]) begin
        fail({"listed twice: ", key});
      end
      if (element_lockup[element_index[key]] != (kind == "lockup")) begin
        fail({"wrong kind in the description: ", key});
      end
      element_used[element_index[key]] = 1'b1;

      chains[$].length++;
      if (kind == "flop") begin
        chains[$].flops++;
      end else if (chains[$].flops == 0) begin
        fail({"chain starts on a lockup latch: ", key});
      end
      member_element.push_back(element_index[key]);
      member_flops.push_back(chains[$].flops);
      member_lockup.push_back(kind == "lockup");
    end
    $fclose(file);
    if (current != chain_count - 1) begin
      fail($sformatf("%s: %0d chains described, %0d expected", path, current + 1, chain_count));
    end
  endtask

  // Units, one line each: instance prefix ("-" for none), description,
  // scan_out bit of its chain 0, number of chains
  task automatic read_units(string path);
    int    file;
    int    output_base;
    int    chain_count;
    string line;
    string prefix;
    string description;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%s %s %d %d", prefix, description, output_base, chain_count) != 4) begin
        fail({"unparsed unit line: ", line});
        continue;
      end
      read_description(prefix, description, output_base, chain_count);
    end
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Prediction
  // --------------------------------------------------------------------------
  // A stage behind `flops` inverting flip-flops holds, after rising edge
  // `edge_index`, the scan input sampled flops - 1 edges earlier, inverted
  // once per flip-flop. A lockup latch follows its flip-flop while the clock
  // is low and holds the previous value while it is high.
  function automatic int predicted(int input_bit, int flops, int edge_index);
    int sampled = edge_index - flops + 1;
    if (sampled < 0 || sampled >= history.size()) begin
      return -1;
    end
    return int'(history[sampled][input_bit]) ^ (flops & 1);
  endfunction

  function automatic void compare(int chain_number, int position, int expected, logic observed,
                                  int edge_index, string phase, string what);
    if (expected < 0) begin
      return;
    end
    chains[chain_number].checks++;
    if (observed !== 1'(expected)) begin
      chains[chain_number].mismatches++;
      mismatches++;
      if (reported < 12) begin
        $display("scan_shift: mismatch at chain %0d%s position %0d (%s), edge %0d, clock %s: expected %0d, got %b",
                 chains[chain_number].chain, unit_label(chains[chain_number].unit), position, what,
                 edge_index, phase, expected, observed);
        reported++;
      end
    end
  endfunction

  task automatic check_chains(int edge_index, bit clock_high);
    string phase = clock_high ? "high" : "low";
    for (int c = 0; c < chains.size(); c++) begin
      int expected = -1;
      for (int p = 0; p < chains[c].length; p++) begin
        int member = chains[c].first + p;
        int stage_edge = member_lockup[member] && clock_high ? edge_index - 1 : edge_index;
        expected = predicted(chains[c].input_bit, member_flops[member], stage_edge);
        compare(c, p + 1, expected, element_value[member_element[member]], edge_index, phase,
                element_name[member_element[member]]);
      end
      compare(c, chains[c].length + 1, expected, scan_out[chains[c].output_bit], edge_index, phase,
              $sformatf("scan_out[%0d]", chains[c].output_bit));
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  initial begin
    string elements_file;
    string units_file;
    int    seed = 1;
    int    extra_cycles = 64;
    int    cycles = 0;
    int    flops = 0;
    int    lockups = 0;
    int    checks = 0;

    if (!$value$plusargs("elements=%s", elements_file) || !$value$plusargs("units=%s", units_file)) begin
      $fatal(1, "scan_shift: +elements=FILE and +units=FILE are required");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("extra_cycles=%d", extra_cycles));
    void'($urandom(seed));

    read_elements(elements_file);
    read_units(units_file);
    for (int i = 0; i < ELEMENTS; i++) begin
      if (!element_used[i]) begin
        fail({"in no chain: ", element_name[i]});
      end
    end
    foreach (chains[c]) begin
      cycles   = chains[c].flops > cycles ? chains[c].flops : cycles;
      flops   += chains[c].flops;
      lockups += chains[c].length - chains[c].flops;
      if (chains[c].output_bit >= SCAN_OUTPUTS || chains[c].input_bit >= SCAN_INPUTS) begin
        fail($sformatf("chain %s %0d has no port", chains[c].unit, chains[c].chain));
      end
    end
    if (errors != 0 || chains.size() == 0) begin
      $display("SCAN SHIFT FAIL: %0d errors in the chain descriptions", errors);
      $fatal(1);
    end
    cycles += extra_cycles;

    // 10 ns period: input 3 ns ahead of the rising edge, checks 2 ns after each edge
    #10;
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      scan_in = SCAN_INPUTS'({$urandom, $urandom});
      history.push_back(scan_in);
      #3 clk = 1'b1;
      #2 check_chains(edge_index, 1'b1);
      #3 clk = 1'b0;
      #2 check_chains(edge_index, 1'b0);
    end

    // Report
    foreach (chains[c]) begin
      checks += chains[c].checks;
      $display("scan_shift: chain %0d%s  scan_in[%0d] -> scan_out[%0d]  %0d flops  %0d lockups  %0d checks  %0d mismatches",
               chains[c].chain, unit_label(chains[c].unit), chains[c].input_bit,
               chains[c].output_bit, chains[c].flops, chains[c].length - chains[c].flops,
               chains[c].checks, chains[c].mismatches);
    end
    $display("scan_shift: %0d chains, %0d flops, %0d lockup latches, %0d shift cycles at 10 ns, %0d checks",
             chains.size(), flops, lockups, cycles, checks);
    if (mismatches != 0 || errors != 0) begin
      $display("SCAN SHIFT FAIL: %0d mismatches", mismatches);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
