  localparam int BANKS = 10;
  localparam int MACROS = 4 * BANKS + 4;
  localparam realtime CLK_PERIOD = 0.672;
  localparam realtime TCK_PERIOD = 20.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         egr_valid = 1'b0;
  logic         egr_ready;
  logic [191:0] egr_key = '0;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [191:0] ing_key = '0;
  logic [15:0]  ing_handle = '0;
  logic         vrd_valid;
  logic         vrd_ready = 1'b1;
  logic [31:0]  vrd_data;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic [79:0]  scan_in = '0;
  logic [79:0]  scan_out;

  int errors = 0;
  longint cycle = 0;
  longint cycle_limit = 100000;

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

  // layout delays and the core clock period, when given: +sdf=FILE +clk_period_ns=P
  realtime clk_period = CLK_PERIOD;

  initial begin
    string sdf_file;
    if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, dut);
    if ($value$plusargs("clk_period_ns=%f", clk_period)) $display("core clock period %0.3f ns", clk_period);
    forever #(clk_period / 2) clk = ~clk;
  end

  // test clock, started off the core clock's grid
  initial begin
    #(3.1);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == cycle_limit) begin
      $display("FAIL at cycle %0d: the run did not end within its cycle limit", cycle);
      $fatal(1, "FAIL time limit");
    end
  end

  // a repeated failure is printed ten times, and all are counted
  int repeats[string];

  function automatic void fail(string message);
    errors++;
    if (!repeats.exists(message)) repeats[message] = 0;
    repeats[message]++;
    if (repeats[message] <= 10) begin
      $display("FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
    end
  endfunction

  function automatic string macro_name(int index);
    string names[4] = '{"ingress policy low", "ingress policy high", "egress policy low", "egress policy high"};
    if (index < 4) return names[index];
    return $sformatf("shard %0d bank %0d", (index - 4) / BANKS, (index - 4) % BANKS);
  endfunction

  // delay from a falling test clock edge to a tdo change, which is 0 without the layout's delays
  realtime tck_fall = 0.0;
  realtime tdo_delay = -1.0;
  logic tdo_last = 1'bx;

  always @(negedge tck) tck_fall = $realtime;

  always @(tdo) begin
    if (tdo_delay < 0.0 && trst_n === 1'b1 && !$isunknown({tdo, tdo_last}) && tdo !== tdo_last) begin
      tdo_delay = $realtime - tck_fall;
    end
    tdo_last = tdo;
  end

  task automatic finish_test(string name);
    if (tdo_delay > 0.0) $display("tdo changed %0d ps after the falling test clock edge", longint'(tdo_delay * 1000.0));
    if (errors == 0) begin
      $display("PASS %s", name);
      $finish;
    end
    foreach (repeats[message]) begin
      if (repeats[message] > 10) $display("FAIL %0d times in all: %s", repeats[message], message);
    end
    $error("%s: %0d failures", name, errors);
    $fatal(1, "FAIL %s", name);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // both resets together, each held for several cycles of its clock with the clocks running
  task automatic reset_both();
    @(negedge clk);
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    wait_cycles(8);
    #(2 * TCK_PERIOD);
    trst_n = 1'b1;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    $display("resets released at %0d ps", longint'($realtime * 1000.0));
  endtask

  task automatic wait_ready(int limit, output int waited);
    waited = 0;
    while (!(egr_ready === 1'b1 && ing_ready === 1'b1) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // TAP: inputs change on the falling edge of tck, tdo is sampled on the rising edge
  task automatic tap_step(logic mode, logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_idle(int n);
    logic sampled;
    repeat (n) tap_step(1'b0, 1'b0, sampled);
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
    if (captured !== 4'b0001) fail($sformatf("instruction capture %b, not 0001", captured));
  endtask

  // Capture-DR happens on the rising edge that leaves Capture-DR; the core cycle of that edge
  // and of the Update-DR falling edge are returned
  task automatic tap_dr(int bits, logic [63:0] data_in, output logic [63:0] data_out,
                        output longint capture_cycle, output longint update_cycle);
    logic sampled;
    data_out = '0;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    capture_cycle = cycle;
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    @(negedge tck);
    update_cycle = cycle;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic tap_write(logic [3:0] code, int bits, logic [63:0] data_in);
    logic [63:0] data_out;
    longint capture_cycle;
    longint update_cycle;
    tap_ir(code);
    tap_dr(bits, data_in, data_out, capture_cycle, update_cycle);
  endtask

  task automatic check_idcode();
    logic [63:0] data_out;
    longint capture_cycle;
    longint update_cycle;
    tap_ir(4'b0001);
    tap_dr(32, '0, data_out, capture_cycle, update_cycle);
    if (data_out[31:0] !== 32'h1A5A1001) fail($sformatf("IDCODE %h, not 1a5a1001", data_out[31:0]));
  endtask
