`timescale 1ns / 1ps

module rrm_gate_scan;

  `include "rrm_gate_bench.svh"

  localparam logic [3:0] IR_SCAN_CFG = 4'b0010;
  localparam int PATTERN_BITS = 64;
  localparam int MARGIN = 32;

  typedef struct {
    int  length;
    bit  inverted;
  } chain_t;

  chain_t parallel_chains[80];
  chain_t serial_chains[16];
  logic [79:0] samples[$];
  logic [PATTERN_BITS-1:0] patterns[80];

  // expected chains, one line each: configuration, port, length, inverted
  task automatic read_chains(string file);
    int handle;
    int count;
    int port;
    int length;
    int inverted;
    string line;
    string kind;
    int seen_parallel = 0;
    int seen_serial = 0;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail($sformatf("no chain file '%s'", file));
      return;
    end
    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      count = $sscanf(line, "%s %d %d %d", kind, port, length, inverted);
      if (count <= 0) continue;
      if (count != 4) begin
        fail($sformatf("chain file line not read: %s", line));
      end else if (kind == "parallel" && port >= 0 && port < 80) begin
        parallel_chains[port] = '{length, inverted[0]};
        seen_parallel++;
      end else if (kind == "serial" && port >= 0 && port < 16) begin
        serial_chains[port] = '{length, inverted[0]};
        seen_serial++;
      end else begin
        fail($sformatf("chain file line not read: %s", line));
      end
    end
    $fclose(handle);
    if (seen_parallel != 80 || seen_serial != 16) begin
      fail($sformatf("chain file has %0d parallel and %0d serial chains, not 80 and 16", seen_parallel, seen_serial));
    end
  endtask

  function automatic string chain_name(bit serial, int port);
    if (serial) return $sformatf("serial chain %0d", port);
    if (port < 16) return $sformatf("parallel chain %0d (top chain %0d)", port, port);
    return $sformatf("parallel chain %0d (shard %0d chain %0d)", port, (port - 16) / 16, (port - 16) % 16);
  endfunction

  // scan_in changes on the falling clock edge, scan_out is sampled just before it
  task automatic shift(int cycles, bit with_pattern);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      samples.push_back(scan_out);
      for (int port = 0; port < 80; port++) begin
        scan_in[port] = with_pattern && t < PATTERN_BITS ? patterns[port][t] : 1'b0;
      end
    end
    @(negedge clk);
    samples.push_back(scan_out);
  endtask

  // flush zeros, then one pattern per chain; sample t is taken after t clock edges of the
  // pattern, so a chain of n flops shows its first bit in sample n, and its output during the
  // zeros gives its inversion
  task automatic run_configuration(bit serial);
    int ports;
    int longest;
    int start;
    logic level;
    bit steady;
    logic [79:0] zeros[$];
    chain_t expected;

    ports = serial ? 16 : 80;
    longest = 0;
    for (int port = 0; port < ports; port++) begin
      expected = serial ? serial_chains[port] : parallel_chains[port];
      if (expected.length > longest) longest = expected.length;
    end

    scan_en = 1'b0;
    tap_ir(IR_SCAN_CFG);
    begin
      logic [63:0] data_out;
      longint capture_cycle;
      longint update_cycle;
      tap_dr(2, {62'd0, serial, 1'b1}, data_out, capture_cycle, update_cycle);
    end
    wait_cycles(8);

    // Like scan_in, scan_en changes on the falling edge: the port budgets count from the clock's
    // arrival at the registers, which a change at the rising edge of the pin would precede.
    @(negedge clk);
    scan_en = 1'b1;

    samples.delete();
    shift(longest + MARGIN, 1'b0);
    zeros = samples;
    samples.delete();
    shift(longest + PATTERN_BITS + MARGIN, 1'b1);
    scan_en = 1'b0;

    for (int port = 0; port < ports; port++) begin
      expected = serial ? serial_chains[port] : parallel_chains[port];
      level = zeros[zeros.size() - 1][port];
      if ($isunknown(level)) begin
        fail($sformatf("%s: scan_out unknown after %0d cycles of zeros", chain_name(serial, port), longest + MARGIN));
        continue;
      end
      steady = 1'b1;
      for (int t = zeros.size() - MARGIN; t < zeros.size(); t++) begin
        if (zeros[t][port] !== level) steady = 1'b0;
      end
      if (!steady) begin
        fail($sformatf("%s: scan_out changes while the chain holds only zeros", chain_name(serial, port)));
        continue;
      end

      // first sample that leaves the steady level: the pattern starts with a 1
      start = -1;
      for (int t = 0; t < samples.size(); t++) begin
        if (samples[t][port] !== level) begin
          start = t;
          break;
        end
      end
      if (start < 0) begin
        fail($sformatf("%s: pattern never reached scan_out", chain_name(serial, port)));
        continue;
      end
      if ($isunknown(samples[start][port])) begin
        fail($sformatf("%s: scan_out unknown %0d cycles into the pattern", chain_name(serial, port), start));
        continue;
      end

      for (int i = 0; i < PATTERN_BITS && start + i < samples.size(); i++) begin
        if (samples[start + i][port] !== (patterns[port][i] ^ level)) begin
          fail($sformatf("%s: pattern bit %0d is %b at scan_out, expected %b", chain_name(serial, port),
                         i, samples[start + i][port], patterns[port][i] ^ level));
          break;
        end
      end
      if (start + PATTERN_BITS > samples.size()) begin
        fail($sformatf("%s: pattern cut off at the end of the shift", chain_name(serial, port)));
      end

      $display("%s: length %0d, inverted %0d (expected %0d, %0d)", chain_name(serial, port),
               start, level, expected.length, expected.inverted);
      if (start != expected.length || level != expected.inverted) begin
        fail($sformatf("%s: length %0d inverted %0d, the netlist gives %0d inverted %0d",
                       chain_name(serial, port), start, level, expected.length, expected.inverted));
      end
    end
  endtask

  initial begin
    string file;

    if (!$value$plusargs("chains=%s", file)) file = "";
    read_chains(file);
    for (int port = 0; port < 80; port++) begin
      patterns[port] = {$urandom, $urandom};
      patterns[port][0] = 1'b1;
    end

    reset_both();
    tap_idle(2);
    check_idcode();
    if (errors == 0) begin
      run_configuration(1'b0);
      run_configuration(1'b1);
    end
    finish_test("gate scan shift");
  end

endmodule
