// Shared settings and data patterns of the spine unit bench

package dcr_top_unit_pkg;

  // memory behaviour, set by the bench
  bit          stall_mode = 0;
  bit          stream_mode = 0;
  int unsigned read_latency = 20;
  longint      error_low = -1;
  longint      error_high = -1;
  int          errors = 0;

  // per port counters kept by the memory models
  int          ar_count[2];
  int          aw_count[2];
  int          w_count[2];
  longint      first_w[2] = '{-1, -1};
  longint      last_w[2];
  int          aw_switches[2];

  function automatic bit in_error(longint addr);
    return (addr >= error_low) && (addr < error_high);
  endfunction

  function automatic logic [255:0] read_pattern(logic [39:0] addr);
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32*k +: 32] = addr[31:0] ^ (32'h0101_0101 * k) ^ 32'hA500_0000;
    end
    return data;
  endfunction

  function automatic logic [255:0] write_pattern(logic [39:0] addr);
    return read_pattern(addr) ^ {8{32'hFFFF_0000}} ^ {216'd0, addr};
  endfunction

  function automatic logic [31:0] strobe_pattern(logic [39:0] addr);
    return 32'hFFFF_FFFF ^ {24'd0, addr[12:5]};
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endfunction

endpackage
