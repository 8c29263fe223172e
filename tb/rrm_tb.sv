`timescale 1ns / 1ps

module rrm_tb;

  import rrm_pkg::BANKS;
  import rrm_model_pkg::*;

  localparam bit [31:0] IDCODE_VALUE = 32'h1A5A_1001;
  localparam int INIT_WALK_CYCLES = 2048;
  localparam int BIST_LIMIT_CYCLES = 30000;
  localparam int SHIFT_POWER_CYCLES = 1000;
  localparam int BIST_STATUS_BITS = 4 * BANKS + 5;

  // instructions
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_SCAN_CFG = 4'b0010;
  localparam bit [3:0] IR_BIST_CTRL = 4'b0011;
  localparam bit [3:0] IR_BIST_STATUS = 4'b0100;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  // configuration targets
  localparam bit [15:0] TARGET_POLICY = 16'd0;
  localparam bit [15:0] TARGET_CLASS = 16'd1;
  localparam bit [15:0] TARGET_EPOCH = 16'd2;
  localparam bit [15:0] TARGET_SWEEP = 16'd3;
  localparam bit [15:0] TARGET_PENDING = 16'd4;
  localparam bit [15:0] TARGET_MODE = 16'd5;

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

  // clocks, and a hold that stops clk low for checks counted in core edges
  real period_ns;
  bit  clock_hold;

  initial begin
    period_ns = 0.672;
    clock_hold = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clock_hold) clk = ~clk;
    end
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
  int        trace;
  int        trace_span;
  int        errors;
  bit        finished;
  rrm_model  model;
  rrm_expect expected[$];

  bit [191:0] egress_queue[$];
  bit [191:0] ingress_queue[$];
  bit [15:0]  handle_queue[$];
  bit [15:0]  next_handle;

  int        egress_accepted;
  int        ingress_accepted;
  int        ingress_offered;
  int        verdicts_taken;
  int        last_verdict_cycle;
  int        max_latency;
  bit        latency_by_kind;
  int        latency_low[3];
  int        latency_high[3];
  bit        saw_egress_stall;
  bit        saw_ingress_stall;
  bit        expect_ready_low;
  bit        random_backpressure;
  int        backpressure_pct;
  bit        scan_active;

  // egress keys in acceptance order, while a test logs them
  bit         egress_logging;
  int         egress_log_cycle[$];
  bit [191:0] egress_log_key[$];

  // counter answers in arrival order: {counter, high, half}
  bit [19:0] counter_log[$];

  // acceptance cycle and answer of each ingress packet, by handle
  int        accepted_at[bit [15:0]];
  int        answered_at[bit [15:0]];
  bit [31:0] answer_of[bit [15:0]];

  // reset monitor
  logic      rst_n_seen;
  int        reset_edges;
  int        release_edges;
  bit        reset_seen;
  bit        hold_pending;
  logic [31:0] hold_data;
  int        unexpected_ready_cycles;
  int        ready_low_run;
  int        longest_ready_low;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("BENCH ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors == 25) finish_run();
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("run %s: %0d cycles, %0d egress keys, %0d ingress packets, %0d answers, %0d exact and %0d free verdicts, %0d loose buckets",
             test_name, cycle, egress_accepted, ingress_accepted, verdicts_taken,
             model.exact_verdicts, model.free_verdicts, model.loose_buckets);
    $display("run %s: next epoch advance expected near cycle %0d", test_name, model.next_advance_centre(cycle - 4096));
    $display("run %s: %0d bypass verdicts, %0d hits, %0d misses (%0d dropped, %0d marked)", test_name,
             model.observed[1], model.observed[2], model.observed[3], model.observed[4], model.observed[5]);
    if (model.ambiguous_writes > 0)
      $display("note: %0d configuration writes near an advance or a full queue", model.ambiguous_writes);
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
    if (random_backpressure) vrd_ready <= ($urandom_range(99) < backpressure_pct);
  end

  // scoreboard and port monitors
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end

    if (trace != 0 && rst_n !== rst_n_seen) $display("%0d rst_n %b", cycle, rst_n);
    if (trace > 0 && cycle >= trace && cycle < trace + trace_span)
      $display("%0d ports egr %b/%b ing %b/%b vrd %b/%b %h", cycle, egr_valid, egr_ready, ing_valid, ing_ready,
               vrd_valid, vrd_ready, vrd_data);
    rst_n_seen = rst_n;

    // core reset
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      if (reset_edges > 0) reset_seen = 1;
      reset_edges = 0;
      release_edges++;
    end
    if (!rst_n && reset_edges >= 4 && (egr_ready === 1'b1 || ing_ready === 1'b1))
      fail("ready high more than three edges into a core reset");
    if (rst_n && reset_seen && release_edges <= INIT_WALK_CYCLES && (egr_ready === 1'b1 || ing_ready === 1'b1))
      fail($sformatf("ready high %0d cycles after the core reset ended, before the init walk", release_edges));
    if (!rst_n && reset_edges == 12) begin
      expected.delete();
      model.reset(cycle);
      hold_pending = 0;
    end
    if (!rst_n && reset_edges > 12 && vrd_valid === 1'b1)
      fail("verdict valid during a core reset");

    if (rst_n && release_edges > 2 && !scan_active && $isunknown({egr_ready, ing_ready, vrd_valid}))
      fail("unknown ready or verdict valid");
    if (expect_ready_low && (egr_ready === 1'b1 || ing_ready === 1'b1))
      fail("ready high while it must be low (BIST or init walk)");

    model.tick(cycle);

    // egress
    if (egr_valid && egr_ready === 1'b1) begin
      if (egress_queue.size() == 0) fail("egress transfer with nothing offered");
      else void'(egress_queue.pop_front());
      egress_accepted++;
      if (trace > 0 && cycle >= trace) $display("%0d egress %h", cycle, egr_key);
      model.egress(egr_key, cycle);
      if (egress_logging) begin
        egress_log_cycle.push_back(cycle);
        egress_log_key.push_back(egr_key);
      end
    end else if (egr_valid && rst_n && release_edges > INIT_WALK_CYCLES && !expect_ready_low) begin
      saw_egress_stall = 1;
    end

    // ingress
    if (ing_valid && ing_ready === 1'b1) begin
      rrm_expect e;
      if (ingress_queue.size() == 0) begin
        fail("ingress transfer with nothing offered");
      end else begin
        void'(ingress_queue.pop_front());
        void'(handle_queue.pop_front());
      end
      ingress_accepted++;
      accepted_at[ing_handle] = cycle;
      if (trace > 0 && cycle >= trace) $display("%0d ingress %h handle %h", cycle, ing_key, ing_handle);
      e = model.ingress(ing_key, ing_handle, cycle);
      expected.push_back(e);
    end else if (ing_valid && rst_n && release_edges > INIT_WALK_CYCLES && !expect_ready_low) begin
      saw_ingress_stall = 1;
    end

    if (rst_n && release_edges > INIT_WALK_CYCLES && !expect_ready_low && (egr_ready !== 1'b1 || ing_ready !== 1'b1))
      ready_low_run++;
    else
      ready_low_run = 0;
    if (ready_low_run > longest_ready_low) longest_ready_low = ready_low_run;

    model.resolve_until(cycle);

    // verdicts: held while not taken
    if (hold_pending && rst_n && reset_edges == 0 && !scan_active) begin
      if (vrd_valid !== 1'b1 || vrd_data !== hold_data)
        fail($sformatf("verdict changed while vrd_ready was low: %08h then valid %b data %08h",
                       hold_data, vrd_valid, vrd_data));
    end
    hold_pending = (vrd_valid === 1'b1 && vrd_ready === 1'b0 && rst_n && !scan_active);
    hold_data = vrd_data;

    // before the power-up reset has ended the outputs are not judged, since a netlist starts from any state
    if (vrd_valid === 1'b1 && vrd_ready === 1'b1 && (rst_n || reset_seen) && !(!rst_n && reset_edges > 12) && !scan_active) begin
      take_verdict(vrd_data);
    end

    if (expected.size() > 0 && vrd_ready === 1'b1 && rst_n && cycle - last_verdict_cycle > 4000) begin
      rrm_expect oldest;
      oldest = expected[0];
      if (cycle - oldest.t > 4000) begin
        fail($sformatf("no answer for 4000 cycles: %s", oldest.show()));
        finish_run();
      end
    end

    generate_traffic();
  end

  function automatic void take_verdict(logic [31:0] word);
    rrm_expect e;
    bit ok;
    last_verdict_cycle = cycle;
    verdicts_taken++;
    if ($isunknown(word)) begin
      fail($sformatf("unknown bits in answer %h", word));
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("answer %08h with no packet outstanding", word));
      return;
    end
    e = expected.pop_front();
    answered_at[e.handle] = cycle;
    answer_of[e.handle] = word;
    if (trace > 0 && cycle >= trace) $display("%0d answer %08h for %s", cycle, word, e.show());
    if (e.is_key) begin
      model.resolve(e);
      ok = e.accepts(word);
    end else if (e.is_counter) begin
      model.resolve_counter(e, cycle);
      ok = model.counter_matches(e, word);
      model.saw_counter(e, word);
      counter_log.push_back({3'(e.counter), e.high, word[15:0]});
    end else begin
      ok = e.accepts(word);
    end
    if (!ok) fail($sformatf("answer %08h, expected %s", word, e.show()));
    if (e.is_key) begin
      model.observe(word);
      tally(e, word);
    end
    // shortest and longest latency of hits, misses and bypasses
    if (e.is_key && latency_by_kind) begin
      int kind;
      kind = word[23] ? (word[22] ? 0 : 1) : 2;
      if (latency_high[kind] == 0 || cycle - e.t < latency_low[kind]) latency_low[kind] = cycle - e.t;
      if (cycle - e.t > latency_high[kind]) latency_high[kind] = cycle - e.t;
    end
    if (e.is_key && cycle - e.t > max_latency) begin
      max_latency = cycle - e.t;
      if (trace != 0) $display("%0d latency %0d for %s answered %08h", cycle, max_latency, e.show(), word);
    end
  endfunction

  // verdict tallies by customer and server port, for scenario checks
  int tally_hit[string];
  int tally_bypass[string];
  int tally_miss[string];
  int tally_class[string];
  int tally_from;

  function automatic string tally_key(int customer, bit [15:0] port);
    return $sformatf("%0d/%0d", customer, port);
  endfunction

  function automatic void tally(rrm_expect e, bit [31:0] word);
    string k;
    if (e.t < tally_from) return;
    k = tally_key(e.customer, e.port);
    if (!word[23]) tally_bypass[k] = tally_bypass.exists(k) ? tally_bypass[k] + 1 : 1;
    else if (word[22]) tally_hit[k] = tally_hit.exists(k) ? tally_hit[k] + 1 : 1;
    else tally_miss[k] = tally_miss.exists(k) ? tally_miss[k] + 1 : 1;
    tally_class[k] = int'(word[21:18]);
  endfunction

  function automatic void tally_clear(int from);
    tally_hit.delete();
    tally_bypass.delete();
    tally_miss.delete();
    tally_class.delete();
    tally_from = from;
  endfunction

  function automatic int tally_get(ref int counts[string], input int customer, input bit [15:0] port);
    string k;
    k = tally_key(customer, port);
    return counts.exists(k) ? counts[k] : 0;
  endfunction

  // traffic sources
  localparam int MODE_OFF = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_SET = 2;

  int         traffic_mode;
  int         egress_pct;
  int         ingress_pct;
  bit         pattern_four_in_five;
  int         backlog_limit;
  bit         flood;
  bit [15:0]  protected_ports[$];
  int         customer_count;
  bit [191:0] recent[$];
  bit [191:0] key_set[$];
  bit [191:0] lookup_set[$];

  function automatic bit [127:0] random_address();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [191:0] make_key(bit [15:0] port, bit [11:0] customer);
    return {16'($urandom), 4'd0, customer, 16'($urandom), port, random_address()};
  endfunction

  function automatic bit [15:0] random_port(int protected_pct);
    bit [15:0] port;
    if (protected_ports.size() > 0 && $urandom_range(99) < protected_pct)
      return protected_ports[$urandom_range(protected_ports.size() - 1)];
    forever begin
      bit clash;
      port = 16'($urandom_range(2000, 65535));
      clash = 0;
      foreach (protected_ports[i]) if (protected_ports[i] == port) clash = 1;
      if (!clash) return port;
    end
  endfunction

  function automatic bit [191:0] random_key();
    return make_key(random_port(80), 12'($urandom_range(customer_count - 1)));
  endfunction

  // a key whose bucket is in one bank, rows from first to last
  function automatic bit [191:0] key_in_bank(int shard, int bank, int first_row, int last_row,
                                             bit [15:0] port, bit [11:0] customer);
    forever begin
      bit [191:0] k;
      int b;
      k = make_key(port, customer);
      b = bucket_of(k);
      if (b / 256 == shard * BANKS + bank && b % 256 >= first_row && b % 256 <= last_row) return k;
    end
  endfunction

  function automatic void send_egress(bit [191:0] k);
    egress_queue.push_back(k);
  endfunction

  function automatic void send_ingress(bit [191:0] k);
    ingress_offered++;
    ingress_queue.push_back(k);
    handle_queue.push_back(next_handle);
    next_handle++;
  endfunction

  function automatic void generate_traffic();
    bit slot;
    bit pushed;
    if (traffic_mode == MODE_OFF) return;
    slot = pattern_four_in_five ? (cycle % 5 != 4) : 1'b1;

    if (slot && egress_pct > 0 && $urandom_range(99) < egress_pct && egress_queue.size() < backlog_limit) begin
      bit [191:0] k;
      if (traffic_mode == MODE_SET) k = key_set[$urandom_range(key_set.size() - 1)];
      else k = random_key();
      send_egress(k);
      recent.push_back(k);
      if (recent.size() > 4096) void'(recent.pop_front());
    end

    pushed = 0;
    if (slot && ingress_pct > 0 && $urandom_range(99) < ingress_pct && ingress_queue.size() < backlog_limit) begin
      bit [191:0] k;
      int pick;
      pick = $urandom_range(99);
      case (traffic_mode)
        MODE_SET: k = lookup_set[$urandom_range(lookup_set.size() - 1)];
        default: begin
          if (pick < 50 && recent.size() > 0) k = recent[$urandom_range(recent.size() - 1)];
          else if (pick < 80) k = make_key(random_port(100), 12'($urandom_range(customer_count - 1)));
          else k = make_key(random_port(0), 12'($urandom_range(customer_count - 1)));
        end
      endcase
      send_ingress(k);
      pushed = 1;
    end

    // unprotected keys fill every spare ingress slot
    if (!pushed && flood && ingress_queue.size() < 2)
      send_ingress(make_key(random_port(0), 12'(200 + $urandom_range(3))));
  endfunction

  function automatic void traffic(int mode, int egress_rate, int ingress_rate);
    traffic_mode = mode;
    egress_pct = egress_rate;
    ingress_pct = ingress_rate;
  endfunction

  // configuration packets
  function automatic bit [191:0] config_packet(bit [3:0] kind, bit [15:0] target, bit [11:0] index,
                                               bit [31:0] data, bit [31:0] flip_data = 0,
                                               bit [6:0] flip_check = 0);
    bit [191:0] k;
    k = '0;
    k[31:0] = data;
    k[63:32] = $urandom;
    k[95:64] = flip_data;
    k[102:96] = flip_check;
    k[127:103] = 25'($urandom);
    k[143:128] = target;
    k[159:144] = 16'($urandom);
    k[171:160] = index;
    k[175:172] = kind;
    k[191:176] = 16'($urandom);
    return k;
  endfunction

  function automatic bit [31:0] policy_word(bit [15:0] mask, int window, int action, bit [10:0] reserved = 0);
    return {reserved, 2'(action), 3'(window), mask};
  endfunction

  function automatic void write_config(bit [15:0] target, bit [11:0] index, bit [31:0] data,
                                       bit [31:0] flip_data = 0, bit [6:0] flip_check = 0);
    send_ingress(config_packet(4'd1, target, index, data, flip_data, flip_check));
  endfunction

  function automatic void read_config(bit [15:0] target, bit [11:0] index);
    send_ingress(config_packet(4'd2, target, index, 32'($urandom)));
  endfunction

  function automatic void read_counter(int counter, bit high);
    send_ingress(config_packet(4'd3, 16'd0, {8'd0, 3'(counter), high}, 32'($urandom)));
  endfunction

  function automatic void write_class(int entry, bit [15:0] port, bit [3:0] cls);
    write_config(TARGET_CLASS, 12'(entry), {12'd0, cls, port});
  endfunction

  // vrd_ready changes on the falling edge only: random, or held at 0 or 1
  task automatic set_backpressure(bit random, int pct);
    @(negedge clk);
    random_backpressure = random;
    backpressure_pct = pct;
    if (!random) vrd_ready = (pct > 0);
  endtask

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

  task automatic wait_ready(int limit);
    int start;
    start = cycle;
    while (!(egr_ready === 1'b1 && ing_ready === 1'b1)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("ready did not rise within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // test access port
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  tap_state_t tap_state;
  bit         tap_shifting;
  bit         tap_checked;

  function automatic tap_state_t tap_next(tap_state_t s, logic m);
    case (s)
      TLR: return m ? TLR : RTI;
      RTI: return m ? SEL_DR : RTI;
      SEL_DR: return m ? SEL_IR : CAP_DR;
      CAP_DR: return m ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return m ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return m ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return m ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return m ? UPD_DR : SHIFT_DR;
      UPD_DR: return m ? SEL_DR : RTI;
      SEL_IR: return m ? TLR : CAP_IR;
      CAP_IR: return m ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return m ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return m ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return m ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return m ? UPD_IR : SHIFT_IR;
      default: return m ? SEL_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (tap_checked && !tap_shifting && tdo !== 1'b0) fail("tdo not 0 outside a shift state");
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(negedge tck) begin
    tap_shifting = (tap_state == SHIFT_DR || tap_state == SHIFT_IR);
    tap_checked = trst_n;
  end

  task automatic tap_step(logic m, logic d, output logic o);
    @(negedge tck);
    tms = m;
    tdi = d;
    @(posedge tck);
    o = tdo;
  endtask

  task automatic tap_idle(int n);
    logic o;
    repeat (n) tap_step(1'b0, 1'b0, o);
  endtask

  task automatic tap_reset_by_tms();
    logic o;
    repeat (5) tap_step(1'b1, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
  endtask

  task automatic tap_ir(bit [3:0] code);
    logic o;
    bit [3:0] captured;
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], o);
      captured[i] = o;
    end
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  // one data scan from Run-Test/Idle; capture and update cycles are core cycles
  task automatic tap_dr(int bits, bit [63:0] data_in, output bit [63:0] data_out,
                        output int capture_cycle, output int update_cycle);
    logic o;
    data_out = '0;
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
    capture_cycle = cycle;
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], o);
      if (o === 1'bx || o === 1'bz) fail("tdo unknown while shifting");
      data_out[i] = o;
    end
    tap_step(1'b1, 1'b0, o);
    update_cycle = cycle;
    tap_step(1'b0, 1'b0, o);
  endtask

  task automatic tap_read_idcode(string when);
    bit [63:0] value;
    int capture_cycle;
    int update_cycle;
    tap_dr(32, 64'd0, value, capture_cycle, update_cycle);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h %s, expected %08h", value[31:0], when, IDCODE_VALUE));
  endtask

  // poll BIST_STATUS until done; returns the core cycles from start to the capture
  task automatic bist_wait_done(int start, int limit, output int cycles);
    bit [63:0] status;
    int capture_cycle;
    int update_cycle;
    tap_ir(IR_BIST_STATUS);
    while (cycle < start + 20000) @(posedge clk);
    forever begin
      tap_dr(BIST_STATUS_BITS, 64'd0, status, capture_cycle, update_cycle);
      if (status[0]) break;
      if (capture_cycle - start > limit) begin
        fail($sformatf("BIST not done %0d cycles after it started", capture_cycle - start));
        cycles = capture_cycle - start;
        return;
      end
    end
    cycles = capture_cycle - start;
    if (status[BIST_STATUS_BITS-1:1] !== '0) fail($sformatf("BIST fail bits %011h", status[BIST_STATUS_BITS-1:1]));
    if (cycles > limit) fail($sformatf("BIST done only %0d cycles after it started", cycles));
  endtask

  // done must be 0 outside a finished run
  task automatic bist_expect_not_done(string when);
    bit [63:0] status;
    int capture_cycle;
    int update_cycle;
    tap_ir(IR_BIST_STATUS);
    tap_dr(BIST_STATUS_BITS, 64'd0, status, capture_cycle, update_cycle);
    if (status[0] !== 1'b0) fail($sformatf("BIST_STATUS done is 1 %s", when));
  endtask

  task automatic bist_start(output int update_cycle);
    bit [63:0] value;
    int capture_cycle;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 64'd1, value, capture_cycle, update_cycle);
  endtask

  task automatic bist_stop(output int update_cycle);
    bit [63:0] value;
    int capture_cycle;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 64'd0, value, capture_cycle, update_cycle);
    if (value[0] !== 1'b1) fail("BIST_CTRL did not capture run = 1");
  endtask

  // after BIST or an aborted BIST: init walk, then ready
  task automatic wait_init_walk(int from);
    while (!(egr_ready === 1'b1 && ing_ready === 1'b1)) begin
      @(posedge clk);
      if (cycle - from > 8000) begin
        fail("ready did not rise within 8000 cycles of leaving BIST");
        finish_run();
      end
    end
    if (cycle - from < INIT_WALK_CYCLES) fail($sformatf("ready rose %0d cycles after leaving BIST, before an init walk", cycle - from));
  endtask

  // start of every run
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
    wait_ready(INIT_WALK_CYCLES + 8000);
    model.reset(cycle);
    tap_reset_by_tms();
  endtask

  // class table and policies used by most runs
  localparam bit [15:0] PORT_DNS = 16'd53;
  localparam bit [15:0] PORT_NTP = 16'd123;
  localparam bit [15:0] PORT_SNMP = 16'd161;

  // two protected classes and two protected customers: four pending widenings,
  // which reach the ingress copy seven advances later
  task automatic standard_classes();
    protected_ports = '{PORT_DNS, PORT_NTP};
    write_class(0, PORT_DNS, 4'd1);
    write_class(1, PORT_NTP, 4'd2);
  endtask

  task automatic standard_policies(int customers);
    customer_count = customers;
    write_config(TARGET_POLICY, 12'd0, policy_word(16'h0006, 6, 1, 11'h2A5));
    write_config(TARGET_POLICY, 12'd1, policy_word(16'h0006, 3, 3, 11'h15A));
    for (int c = 2; c < customers; c++)
      write_config(TARGET_POLICY, 12'(c), policy_word(16'h0000, $urandom_range(7), $urandom_range(3), 11'($urandom)));
  endtask

  // wait until every pending widening has reached the ingress copy
  task automatic wait_settled();
    int settled;
    settled = model.settled_cycle();
    while (cycle < settled) @(posedge clk);
  endtask

  task automatic setup_protection(int customers);
    write_config(TARGET_EPOCH, 12'd0, 32'd4096);
    write_config(TARGET_SWEEP, 12'd0, 32'd0);
    standard_classes();
    standard_policies(customers);
    wait_quiet();
  endtask

  `include "rrm_tests.svh"

  initial begin
    cycle = 0;
    errors = 0;
    finished = 0;
    egress_accepted = 0;
    ingress_accepted = 0;
    ingress_offered = 0;
    verdicts_taken = 0;
    last_verdict_cycle = 0;
    max_latency = 0;
    latency_by_kind = 0;
    latency_low = '{0, 0, 0};
    latency_high = '{0, 0, 0};
    saw_egress_stall = 0;
    saw_ingress_stall = 0;
    expect_ready_low = 0;
    random_backpressure = 0;
    backpressure_pct = 100;
    scan_active = 0;
    reset_edges = 0;
    release_edges = 0;
    reset_seen = 0;
    hold_pending = 0;
    ready_low_run = 0;
    longest_ready_low = 0;
    traffic_mode = MODE_OFF;
    egress_pct = 0;
    ingress_pct = 0;
    pattern_four_in_five = 0;
    backlog_limit = 8;
    flood = 0;
    customer_count = 64;
    next_handle = 16'h1000;
    tally_from = 0;
    egress_logging = 0;
    tap_shifting = 0;
    tap_checked = 0;
    cycle_limit = 200000;
    // release 1.1 answers target 5
    rrm_model_pkg::mode_register = 1;
    model = new();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    if (!$value$plusargs("span=%d", trace_span)) trace_span = 0;
    void'($urandom(seed));

    power_on();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "aging": test_aging();
      "protection": test_protection();
      "counters": test_counters();
      "core_reset": test_core_reset();
      "tap_reset": test_tap_reset();
      "scan": test_scan();
      "shift": test_shift();
      "monitor": test_monitor();
      "class_changes": test_class_changes();
      "bank_latency": test_bank_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    traffic(MODE_OFF, 0, 0);
    set_backpressure(0, 100);
    wait_quiet();
    finish_run();
  end

endmodule
