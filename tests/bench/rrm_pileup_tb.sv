`timescale 1ns / 1ps

module rrm_pileup_tb;

  import rrm_pkg::BANKS;
  import rrm_model_pkg::*;

  localparam int INIT_WALK_CYCLES = 2048;
  localparam int ANSWER_LIMIT_CYCLES = 2000;

  // configuration targets
  localparam bit [15:0] TARGET_POLICY = 16'd0;
  localparam bit [15:0] TARGET_CLASS = 16'd1;
  localparam bit [15:0] TARGET_EPOCH = 16'd2;
  localparam bit [15:0] TARGET_SWEEP = 16'd3;

  localparam bit [15:0] PORT_DNS = 16'd53;
  localparam bit [15:0] PORT_NTP = 16'd123;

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
  real period_ns;

  initial begin
    period_ns = 0.625;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #10 tck = ~tck;
  end

  // run state
  string     test_name;
  int        seed;
  int        cycle;
  int        cycle_limit;
  int        errors;
  bit        finished;
  bit        started;
  rrm_model  model;
  rrm_expect expected[$];

  bit [191:0] egress_queue[$];
  bit [191:0] ingress_queue[$];
  bit [15:0]  handle_queue[$];
  bit [15:0]  next_handle;
  int         egress_accepted;
  int         ingress_accepted;
  int         verdicts_taken;
  int         waiting_since;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("BENCH ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors == 25) finish_run();
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("run %s: %0d cycles, %0d egress keys, %0d ingress packets, %0d answers, %0d exact and %0d free verdicts",
             test_name, cycle, egress_accepted, ingress_accepted, verdicts_taken,
             model.exact_verdicts, model.free_verdicts);
    $display("run %s: %0d bypass verdicts, %0d hits, %0d misses", test_name,
             model.observed[1], model.observed[2], model.observed[3]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  // drivers: inputs change on the falling edge
  always @(negedge clk) begin
    egr_valid <= (egress_queue.size() > 0);
    if (egress_queue.size() > 0) egr_key <= egress_queue[0];
    ing_valid <= (ingress_queue.size() > 0);
    if (ingress_queue.size() > 0) begin
      ing_key <= ingress_queue[0];
      ing_handle <= handle_queue[0];
    end
  end

  // scoreboard
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end

    if (started) begin
      if ($isunknown({egr_ready, ing_ready, vrd_valid})) fail("unknown ready or verdict valid");
      model.tick(cycle);

      if (egr_valid && egr_ready === 1'b1) begin
        void'(egress_queue.pop_front());
        egress_accepted++;
        model.egress(egr_key, cycle);
      end

      if (ing_valid && ing_ready === 1'b1) begin
        void'(ingress_queue.pop_front());
        void'(handle_queue.pop_front());
        ingress_accepted++;
        if (expected.size() == 0) waiting_since = cycle;
        expected.push_back(model.ingress(ing_key, ing_handle, cycle));
      end

      model.resolve_until(cycle);

      if (vrd_valid === 1'b1 && vrd_ready === 1'b1) take_verdict(vrd_data);

      // a lost result leaves the reorder buffer waiting for ever
      if (expected.size() > 0 && cycle - waiting_since > ANSWER_LIMIT_CYCLES) begin
        fail($sformatf("no answer for %0d cycles: %s", ANSWER_LIMIT_CYCLES, expected[0].show()));
        finish_run();
      end
    end
  end

  function automatic void take_verdict(logic [31:0] word);
    rrm_expect e;
    verdicts_taken++;
    waiting_since = cycle;
    if ($isunknown(word)) begin
      fail($sformatf("unknown bits in answer %h", word));
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("answer %08h with no packet outstanding", word));
      return;
    end
    e = expected.pop_front();
    if (e.is_key) model.resolve(e);
    if (!e.accepts(word)) fail($sformatf("answer %08h, expected %s", word, e.show()));
    if (e.is_key) model.observe(word);
  endfunction

  // keys
  function automatic bit [191:0] make_key(bit [15:0] port, bit [11:0] customer);
    return {16'($urandom), 4'd0, customer, 16'($urandom), port, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [191:0] key_in_bank(int shard, int bank, bit [15:0] port, bit [11:0] customer);
    forever begin
      bit [191:0] k;
      k = make_key(port, customer);
      if (bucket_of(k) / 256 == shard * BANKS + bank) return k;
    end
  endfunction

  function automatic void send_egress(bit [191:0] k);
    egress_queue.push_back(k);
  endfunction

  function automatic void send_ingress(bit [191:0] k);
    ingress_queue.push_back(k);
    handle_queue.push_back(next_handle);
    next_handle++;
  endfunction

  // configuration packets
  function automatic bit [191:0] config_packet(bit [3:0] kind, bit [15:0] target, bit [11:0] index, bit [31:0] data);
    bit [191:0] k;
    k = '0;
    k[31:0] = data;
    k[63:32] = $urandom;
    k[127:103] = 25'($urandom);
    k[143:128] = target;
    k[159:144] = 16'($urandom);
    k[171:160] = index;
    k[175:172] = kind;
    k[191:176] = 16'($urandom);
    return k;
  endfunction

  function automatic void write_config(bit [15:0] target, bit [11:0] index, bit [31:0] data);
    send_ingress(config_packet(4'd1, target, index, data));
  endfunction

  function automatic bit [31:0] policy_word(bit [15:0] mask, int window, int action);
    return {11'd0, 2'(action), 3'(window), mask};
  endfunction

  // waits
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int start;
    start = cycle;
    @(posedge clk);
    while (egress_queue.size() > 0 || ingress_queue.size() > 0 || expected.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail("traffic did not drain within 20000 cycles");
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    trst_n = 1'b0;
    egr_valid = 1'b0;
    ing_valid = 1'b0;
    egr_key = '0;
    ing_key = '0;
    ing_handle = '0;
    vrd_ready = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(10);
    @(negedge tck);
    #3 trst_n = 1'b1;
    wait_cycles(6);
    @(negedge clk);
    rst_n = 1'b1;
    while (!(egr_ready === 1'b1 && ing_ready === 1'b1)) begin
      @(posedge clk);
      if (cycle > INIT_WALK_CYCLES + 8000) begin
        fail("ready did not rise after the core reset");
        finish_run();
      end
    end
    model.reset(cycle);
    started = 1;
  endtask

  // DNS and NTP protected for customers 0 and 1, which the ingress copy takes seven advances later
  task automatic setup_protection();
    write_config(TARGET_EPOCH, 12'd0, 32'd4096);
    write_config(TARGET_SWEEP, 12'd0, 32'd0);
    write_config(TARGET_CLASS, 12'd0, {12'd0, 4'd1, PORT_DNS});
    write_config(TARGET_CLASS, 12'd1, {12'd0, 4'd2, PORT_NTP});
    write_config(TARGET_POLICY, 12'd0, policy_word(16'h0006, 6, 1));
    write_config(TARGET_POLICY, 12'd1, policy_word(16'h0006, 3, 3));
    wait_quiet();
    while (cycle < model.settled_cycle()) @(posedge clk);
  endtask

  // Two banks of one shard take a run of inserts each, the first bank's longer, and then
  // lookups of keys recorded earlier, alternating between the banks. The lookups wait behind
  // the inserts and both banks start issuing them in the same few cycles, while the shard
  // returns one result a cycle, so results wait in both banks' buffers.
  task automatic pileup(int shard, int first, int second);
    bit [191:0] recorded[2][$];
    int banks[2];
    int hits;
    banks = '{first, second};
    for (int i = 0; i < 12; i++) begin
      recorded[i % 2].push_back(key_in_bank(shard, banks[i % 2], PORT_DNS, 12'(i / 2 % 2)));
      send_egress(recorded[i % 2][$]);
    end
    wait_quiet();
    hits = model.observed[2];

    for (int i = 0; i < 12; i++) send_egress(key_in_bank(shard, first, PORT_NTP, 12'(i % 2)));
    for (int i = 0; i < 8; i++) send_egress(key_in_bank(shard, second, PORT_NTP, 12'(i % 2)));
    while (egress_queue.size() > 0) @(posedge clk);
    wait_cycles(2);
    for (int i = 0; i < 12; i++) send_ingress(recorded[i % 2][i / 2]);
    wait_quiet();
    if (model.observed[2] - hits != 12)
      fail($sformatf("shard %0d banks %0d and %0d: %0d of 12 recorded keys hit after the pile-up",
                     shard, first, second, model.observed[2] - hits));
  endtask

  // Every bank of every shard takes the second place once. Each walk of the aging sweep
  // takes spare slots in every bank for about 1,100 cycles after an advance and spreads the
  // pile-up, so the rounds run between the end of a walk and the next advance.
  task automatic test_results();
    setup_protection();
    for (int shard = 0; shard < 4; shard++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int centre;
        centre = model.next_advance_centre(cycle - 4096);
        if (cycle < centre + 1200 || model.next_advance_centre(cycle) - cycle < 300) begin
          centre = model.next_advance_centre(cycle - 1200);
          while (cycle < centre + 1200) @(posedge clk);
        end
        pileup(shard, (bank + 5) % BANKS, bank);
      end
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    finished = 0;
    started = 0;
    egress_accepted = 0;
    ingress_accepted = 0;
    verdicts_taken = 0;
    waiting_since = 0;
    next_handle = 16'h2000;
    cycle_limit = 100000;
    // release 1.1 answers target 5
    rrm_model_pkg::mode_register = 1;
    model = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "results";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    power_on();
    case (test_name)
      "results": test_results();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    finish_run();
  end

endmodule
