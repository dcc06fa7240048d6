// ============================================================================
// pim_vrf_trace_pkg.sv  --  VRF access log and macro fault injection
// ============================================================================

package pim_vrf_trace_pkg;

  // Fault injection
  string       fault_macro = "";
  int          fault_bit   = 0;

  // The testbench sets this at every falling edge of clk, so that an access
  // is stamped with the rising edge that performs it.
  int unsigned next_clock_edge = 0;

  // Write log, one entry per write in all five queues. The fields are kept
  // in separate queues because Icarus has no unpacked structs, and the
  // four-state simulation reads this package too.
  realtime     write_time  [$];
  int unsigned write_edge  [$];
  string       write_where [$];
  int unsigned write_addr  [$];
  logic [63:0] write_mask  [$];

  function automatic void write_event(input realtime when, input string where,
                                      input int unsigned addr, input logic [63:0] mask);
    write_time.push_back(when);
    write_edge.push_back(next_clock_edge);
    write_where.push_back(where);
    write_addr.push_back(addr);
    write_mask.push_back(mask);
  endfunction

  // Read log, stamped like the write log
  int unsigned read_edge  [$];
  string       read_where [$];
  int unsigned read_addr  [$];

  function automatic void read_event(input string where, input int unsigned addr);
    read_edge.push_back(next_clock_edge);
    read_where.push_back(where);
    read_addr.push_back(addr);
  endfunction

endpackage
