`timescale 1ns / 1ps

module rrm_bist_status_tb;

  import rrm_pkg::BANKS;
  import rrm_pkg::MACROS;

  localparam realtime CLK_PERIOD = 0.625;
  localparam realtime TCK_PERIOD = 20.0;

  localparam logic [3:0] IR_BIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [31:0] IDCODE = 32'h1A5A1001;
  localparam int STATUS_BITS = MACROS + 1;

  // the macro model sticks one read bit of this bank, so every finished run fails it alone
  localparam int FAULT_SHARD = 1;
  localparam int FAULT_BANK = 3;
  localparam int FAULT_MACRO = 4 + BANKS * FAULT_SHARD + FAULT_BANK;
  localparam logic [MACROS-1:0] FAULT_BITS = MACROS'(1) << FAULT_MACRO;

  // limits in core cycles
  localparam int MARCH_CYCLES = 20480;
  localparam int BIST_CYCLES = 30000;
  localparam int WALK_CYCLES = 6000;
  localparam int RESET_CYCLES = 8;

  // rst_n falls at -5 ns + k * step from the edge that leaves Capture-DR
  localparam realtime OFFSET_BASE = -5.0;
  localparam realtime OFFSET_STEP = 0.9;
  localparam int OFFSET_FIRST = -66;
  localparam int OFFSET_LAST = 50;
  localparam int TAP_RESET_POINT = -20;
  localparam realtime SLIP_STEP = 0.23;

  logic         clk;
  logic         rst_n;
  logic         egr_valid;
  logic         egr_ready;
  logic [191:0] egr_key;
  logic         ing_valid;
  logic         ing_ready;
  logic [191:0] ing_key;
  logic [15:0]  ing_handle;
  logic         vrd_valid;
  logic         vrd_ready;
  logic [31:0]  vrd_data;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en;
  logic [79:0]  scan_in;
  logic [79:0]  scan_out;

  rrm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_key    (egr_key),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_key    (ing_key),
    .ing_handle (ing_handle),
    .vrd_valid  (vrd_valid),
    .vrd_ready  (vrd_ready),
    .vrd_data   (vrd_data),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // The low phase of tck is stretched by tck_slip once when it is set, which moves the test
  // clock against the core clock, since 20 ns is a whole number of core cycles.
  realtime tck_slip = 0.0;

  initial begin
    tck = 1'b0;
    #(3.1);
    forever begin
      #(TCK_PERIOD / 2 + tck_slip);
      tck_slip = 0.0;
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
    end
  end

  // results
  int captures = 0;
  int core_resets = 0;
  string bad_captures[$];
  string errors[$];

  function automatic void fail(string message);
    errors.push_back($sformatf("%0.3f ns: %s", $realtime, message));
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string fail_list(logic [MACROS-1:0] bits);
    string text = "";
    for (int i = 0; i < MACROS; i++) begin
      if (bits[i] === 1'b1) text = {text, (text == "") ? "" : " ", $sformatf("%0d", i)};
      else if (bits[i] !== 1'b0) text = {text, (text == "") ? "" : " ", $sformatf("%0d(x)", i)};
    end
    return (text == "") ? "none" : text;
  endfunction

  function automatic int cycles_since(realtime start, realtime now);
    return int'((now - start) / CLK_PERIOD);
  endfunction

  // done 0, or done 1 with the fail bits of a finished run
  function automatic bit check_capture(logic [STATUS_BITS-1:0] word, realtime captured, string label);
    captures++;
    if ($isunknown(word[0]) || (word[0] === 1'b1 && word[STATUS_BITS-1:1] !== FAULT_BITS)) begin
      bad_captures.push_back($sformatf("%s: capture at %0.3f ns, done %b, fail bits %s (expected %0d)",
                                       label, captured, word[0], fail_list(word[STATUS_BITS-1:1]), FAULT_MACRO));
      $display("BAD CAPTURE %s", bad_captures[$]);
      return 0;
    end
    return 1;
  endfunction

  // ready outputs stay 0 while run is set
  bit ready_low = 1'b0;
  int ready_faults = 0;

  always @(posedge clk) begin
    if (ready_low && (egr_ready !== 1'b0 || ing_ready !== 1'b0)) begin
      ready_faults++;
      if (ready_faults == 1) begin
        fail($sformatf("ready outputs %b %b while BIST_CTRL run is set", egr_ready, ing_ready));
      end
    end
  end

  task automatic wait_ready(realtime start, string label);
    while (!(egr_ready === 1'b1 && ing_ready === 1'b1) && $realtime < start + WALK_CYCLES * CLK_PERIOD) begin
      @(posedge clk);
    end
    if (!(egr_ready === 1'b1 && ing_ready === 1'b1)) begin
      fail($sformatf("%s: ready outputs not 1 within %0d cycles", label, WALK_CYCLES));
    end
  endtask

  // core reset held for RESET_CYCLES
  realtime reset_rise;
  bit reset_done;

  task automatic core_reset();
    rst_n = 1'b0;
    core_resets++;
    #(RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    reset_rise = $realtime;
    reset_done = 1'b1;
  endtask

  // test access port, driven on the falling edge and sampled on the rising edge
  task automatic tap_step(logic mode, logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_idle(int count);
    logic sampled;
    repeat (count) tap_step(1'b0, 1'b0, sampled);
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic sampled;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], sampled);
      captured[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, not 0001", captured));
  endtask

  // from Run-Test/Idle back to it; captured is the edge that leaves Capture-DR, updated the
  // falling edge in Update-DR
  task automatic tap_dr(int bits, logic [63:0] data_in, output logic [63:0] data_out,
                        output realtime captured, output realtime updated);
    logic sampled;
    data_out = '0;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    captured = $realtime;
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    @(negedge tck);
    updated = $realtime;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] word, output realtime captured);
    logic [63:0] data;
    realtime updated;
    tap_dr(STATUS_BITS, '0, data, captured, updated);
    word = data[STATUS_BITS-1:0];
  endtask

  task automatic write_run(logic run, output logic previous, output realtime updated);
    logic [63:0] data;
    realtime captured;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, {63'd0, run}, data, captured, updated);
    previous = data[0];
  endtask

  // Status reads follow each other until the run that starts at start has ended. Its march
  // takes at least MARCH_CYCLES, so an earlier done 1 belongs to the run before, which is
  // accepted only while done crosses to the test clock, within three test clocks of start.
  task automatic read_until_done(realtime start, string label);
    logic [STATUS_BITS-1:0] word;
    realtime captured;
    forever begin
      read_status(word, captured);
      void'(check_capture(word, captured, label));
      if (word[0] === 1'b1 && captured >= start + MARCH_CYCLES * CLK_PERIOD) begin
        $display("%s: done captured %0d cycles after the start, fail bits %s", label,
                 cycles_since(start, captured), fail_list(word[STATUS_BITS-1:1]));
        return;
      end
      if (word[0] === 1'b1 && captured > start + 3 * TCK_PERIOD) begin
        fail($sformatf("%s: done 1 captured %0d cycles after the start, before a march could end",
                       label, cycles_since(start, captured)));
        return;
      end
      if (captured > start + BIST_CYCLES * CLK_PERIOD + 2 * TCK_PERIOD) begin
        fail($sformatf("%s: done still 0 %0d cycles after the start", label, cycles_since(start, captured)));
        return;
      end
    end
  endtask

  // trst_n falls in the middle of Shift-DR of a status read, with tms at 1, and rises
  // with tms still at 1
  realtime trst_fall;

  task automatic tap_reset_in_shift(int shifted);
    logic sampled;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    repeat (shifted) tap_step(1'b0, 1'b0, sampled);
    @(negedge tck);
    tms = 1'b1;
    #(TCK_PERIOD / 4 + 0.37);
    trst_n = 1'b0;
    ready_low = 1'b0;
    trst_fall = $realtime;
    repeat (2) @(posedge tck);
    @(negedge tck);
    #(TCK_PERIOD / 4);
    trst_n = 1'b1;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  // TAP reset during a BIST run restarted by a core reset
  task automatic tap_reset_case();
    logic [STATUS_BITS-1:0] word;
    logic [63:0] data;
    logic previous;
    realtime captured;
    realtime updated;

    repeat (3) begin
      read_status(word, captured);
      void'(check_capture(word, captured, "restart before the TAP reset"));
    end
    tap_reset_in_shift(20);
    $display("trst_n asserted at %0.3f ns in Shift-DR", trst_fall);

    // run clears, so BIST stops and the init walk follows
    wait_ready(trst_fall, "TAP reset");
    $display("ready outputs 1 again %0d cycles after trst_n", cycles_since(trst_fall, $realtime));
    tap_dr(32, '0, data, captured, updated);
    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE %h after the TAP reset, not %h", data[31:0], IDCODE));
    tap_ir(IR_BIST_STATUS);
    read_status(word, captured);
    void'(check_capture(word, captured, "after the TAP reset"));
    if (word[0] !== 1'b0) fail($sformatf("done %b after the TAP reset cleared run", word[0]));

    // BIST again from the TAP
    write_run(1'b1, previous, updated);
    if (previous !== 1'b0) fail($sformatf("BIST_CTRL captured %b after the TAP reset, not 0", previous));
    tap_ir(IR_BIST_STATUS);
    read_until_done(updated, "run after the TAP reset");
    ready_low = 1'b1;
  endtask

  // bench timeout
  localparam realtime TIME_LIMIT =
    (OFFSET_LAST - OFFSET_FIRST + 5) * (BIST_CYCLES + WALK_CYCLES) * CLK_PERIOD;

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("bench did not end within %0.0f ns", TIME_LIMIT));
    finish_bench();
  end

  function automatic void finish_bench();
    $display("%0d status captures checked, %0d core resets, %0d captures bad, %0d other errors",
             captures, core_resets, bad_captures.size(), errors.size());
    if (bad_captures.size() == 0 && errors.size() == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    foreach (bad_captures[i]) $display("failing capture %s", bad_captures[i]);
    foreach (errors[i]) $display("error %s", errors[i]);
    $display("BENCH FAIL");
    $fatal(1, "BIST status bench failed");
  endfunction

  // main sequence
  initial begin
    logic [STATUS_BITS-1:0] word;
    logic [63:0] data;
    logic previous;
    realtime captured;
    realtime updated;
    realtime capture_due;
    realtime offset;
    realtime slip;
    string label;

    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    egr_valid = 1'b0;
    egr_key = '0;
    ing_valid = 1'b0;
    ing_key = '0;
    ing_handle = '0;
    vrd_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // both resets, then the init walk
    #(3 * TCK_PERIOD);
    trst_n = 1'b1;
    #(RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    wait_ready($realtime, "first reset");
    tap_idle(2);
    tap_dr(32, '0, data, captured, updated);
    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE %h, not %h", data[31:0], IDCODE));

    // first run
    write_run(1'b1, previous, updated);
    tap_ir(IR_BIST_STATUS);
    read_until_done(updated, "first run");
    ready_low = 1'b1;

    // core reset swept over the capture edge, BIST restarting each time with run still set
    for (int k = OFFSET_FIRST; k <= OFFSET_LAST; k++) begin
      offset = OFFSET_BASE + k * OFFSET_STEP;
      label = $sformatf("reset at %0.1f ns", offset);
      slip = (k - OFFSET_FIRST) * SLIP_STEP;
      tck_slip = slip - CLK_PERIOD * $floor(slip / CLK_PERIOD);
      tap_idle(2);

      // one idle state, Select-DR and Capture-DR come before the capture edge
      capture_due = $realtime + 4 * TCK_PERIOD;
      reset_done = 1'b0;
      fork
        begin
          #(capture_due + offset - $realtime);
          core_reset();
        end
      join_none
      tap_idle(1);
      read_status(word, captured);
      if (captured - capture_due > 0.001 || capture_due - captured > 0.001) begin
        fail($sformatf("capture edge at %0.3f ns, not %0.3f ns", captured, capture_due));
      end
      if (check_capture(word, captured, label)) begin
        $display("%s: captured done %b, fail bits %s", label, word[0], fail_list(word[STATUS_BITS-1:1]));
      end
      wait (reset_done);

      if (k == TAP_RESET_POINT) tap_reset_case();
      else read_until_done(reset_rise, label);
    end

    // clearing run ends BIST and starts the init walk
    write_run(1'b0, previous, updated);
    ready_low = 1'b0;
    wait_ready(updated, "run cleared");
    tap_ir(IR_BIST_STATUS);
    read_status(word, captured);
    void'(check_capture(word, captured, "run cleared"));
    if (word[0] !== 1'b0) fail($sformatf("done %b after run was cleared", word[0]));

    finish_bench();
  end

endmodule
