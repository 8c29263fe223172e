--- a/tb/rrm_tb.sv
+++ b/tb/rrm_tb.sv
@@ -24,6 +24,7 @@
   localparam bit [15:0] TARGET_EPOCH = 16'd2;
   localparam bit [15:0] TARGET_SWEEP = 16'd3;
   localparam bit [15:0] TARGET_PENDING = 16'd4;
+  localparam bit [15:0] TARGET_MODE = 16'd5;
 
   logic         clk;
   logic         rst_n;
@@ -122,6 +123,11 @@
   // counter answers in arrival order: {counter, high, half}
   bit [19:0] counter_log[$];
 
+  // acceptance cycle and answer of each ingress packet, by handle
+  int        accepted_at[bit [15:0]];
+  int        answered_at[bit [15:0]];
+  bit [31:0] answer_of[bit [15:0]];
+
   // reset monitor
   logic      rst_n_seen;
   int        reset_edges;
@@ -230,6 +236,7 @@
         void'(handle_queue.pop_front());
       end
       ingress_accepted++;
+      accepted_at[ing_handle] = cycle;
       if (trace > 0 && cycle >= trace) $display("%0d ingress %h handle %h", cycle, ing_key, ing_handle);
       e = model.ingress(ing_key, ing_handle, cycle);
       expected.push_back(e);
@@ -285,6 +292,8 @@
       return;
     end
     e = expected.pop_front();
+    answered_at[e.handle] = cycle;
+    answer_of[e.handle] = word;
     if (trace > 0 && cycle >= trace) $display("%0d answer %08h for %s", cycle, word, e.show());
     if (e.is_key) begin
       model.resolve(e);
@@ -792,6 +801,8 @@
     tap_shifting = 0;
     tap_checked = 0;
     cycle_limit = 200000;
+    // release 1.1 answers target 5
+    rrm_model_pkg::mode_register = 1;
     model = new();
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -811,6 +822,7 @@
       "tap_reset": test_tap_reset();
       "scan": test_scan();
       "shift": test_shift();
+      "monitor": test_monitor();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     traffic(MODE_OFF, 0, 0);
--- a/tb/rrm_tests.svh
+++ b/tb/rrm_tests.svh
@@ -1509,3 +1509,598 @@
     traffic(MODE_RANDOM, 60, 60);
     wait_cycles(1000);
   endtask
+
+  // Monitor mode. Customers 0 to 2 protect class 1 and miss with monitor_action; customer 3
+  // has action 1 and protects nothing. A block is a run of packets offered in consecutive
+  // slots of the ingress queue; each item is checked against the mode value in force when
+  // it was accepted, beside the model.
+  localparam int ITEM_MISS0 = 0;
+  localparam int ITEM_MISS1 = 1;
+  localparam int ITEM_MISS2 = 2;
+  localparam int ITEM_MISS3 = 3;
+  localparam int ITEM_HIT = 4;
+  localparam int ITEM_BYPASS = 5;
+  localparam int ITEM_TOGGLE = 6;
+  localparam int ITEM_SAME = 7;
+  localparam int ITEM_READ = 8;
+  localparam int ITEM_BAD_WRITE = 9;
+  localparam int ITEM_BAD_READ = 10;
+  localparam int ITEM_OTHER_WRITE = 11;
+  localparam int ITEM_OTHER_READ = 12;
+  localparam int ITEM_COUNTERS = 13;
+
+  bit [1:0]   monitor_action[4];
+  bit         monitor_now;
+  bit [191:0] monitor_hits[$];
+  int         monitor_writes;
+  int         monitor_next_to_key;
+  int         monitor_adjacent;
+  int         monitor_gap_least;
+  int         monitor_gap_most;
+  int         monitor_wrong_indexes[2];
+  int         monitor_wrong_targets[2];
+  int         monitor_base_latency;
+
+  int         block_items[$];
+  bit [15:0]  block_handles[$];
+  bit         block_values[$];
+  bit [15:0]  block_last;
+
+  function automatic bit [15:0] offer(bit [191:0] k);
+    bit [15:0] handle;
+    handle = next_handle;
+    accepted_at.delete(handle);
+    answered_at.delete(handle);
+    answer_of.delete(handle);
+    send_ingress(k);
+    return handle;
+  endfunction
+
+  function automatic bit [191:0] mode_write(bit [11:0] index, bit value);
+    bit [30:0] rest;
+    rest = $urandom_range(1) ? 31'h7FFF_FFFF : 31'($urandom);
+    return config_packet(4'd1, TARGET_MODE, index, {rest, value}, $urandom, 7'($urandom));
+  endfunction
+
+  function automatic bit [191:0] mode_read(bit [11:0] index);
+    return config_packet(4'd2, TARGET_MODE, index, $urandom);
+  endfunction
+
+  // index 0x010 and 0x001 first, then other wrong ones, for reads and writes alike
+  function automatic bit [11:0] bad_index(bit write);
+    monitor_wrong_indexes[write]++;
+    case (monitor_wrong_indexes[write] % 4)
+      1: return 12'h010;
+      2: return 12'h001;
+      3: return 12'h800;
+      default: return 12'($urandom_range(1, 4095));
+    endcase
+  endfunction
+
+  function automatic bit [15:0] other_target(bit write);
+    monitor_wrong_targets[write]++;
+    case (monitor_wrong_targets[write] % 4)
+      1: return 16'd6;
+      2: return 16'h0105;
+      3: return 16'h8005;
+      default: return 16'($urandom_range(6, 65535));
+    endcase
+  endfunction
+
+  function automatic bit [191:0] monitor_miss_key(int action);
+    for (int c = 0; c < 3; c++) if (monitor_action[c] == 2'(action)) return make_key(PORT_DNS, 12'(c));
+    fail($sformatf("no customer misses with action %0d", action));
+    return make_key(PORT_DNS, 12'd0);
+  endfunction
+
+  function automatic void offer_block(int items[$]);
+    bit plan;
+    plan = monitor_now;
+    block_items = items;
+    block_handles.delete();
+    block_values.delete();
+    foreach (items[i]) begin
+      bit [191:0] k;
+      bit value;
+      value = plan;
+      case (items[i])
+        ITEM_MISS0, ITEM_MISS1, ITEM_MISS2, ITEM_MISS3: k = monitor_miss_key(items[i]);
+        ITEM_HIT: k = monitor_hits[$urandom_range(monitor_hits.size() - 1)];
+        ITEM_BYPASS: k = $urandom_range(1) ? make_key(PORT_DNS, 12'd3) : make_key(random_port(0), 12'($urandom_range(3)));
+        ITEM_TOGGLE, ITEM_SAME: begin
+          value = (items[i] == ITEM_TOGGLE) ? !plan : plan;
+          plan = value;
+          k = mode_write(12'd0, value);
+        end
+        ITEM_READ: k = mode_read(12'd0);
+        ITEM_BAD_WRITE: k = mode_write(bad_index(1), !plan);
+        ITEM_BAD_READ: k = mode_read(bad_index(0));
+        ITEM_OTHER_WRITE: k = config_packet(4'd1, other_target(1), 12'd0, {31'($urandom), !plan});
+        ITEM_OTHER_READ: k = config_packet(4'd2, other_target(0), 12'd0, $urandom);
+        default: k = config_packet(4'd3, 16'd0, 12'h008, $urandom);
+      endcase
+      block_handles.push_back(offer(k));
+      block_values.push_back(value);
+
+      // counters 4 and 5, each low half then high half
+      if (items[i] == ITEM_COUNTERS) begin
+        void'(offer(config_packet(4'd3, 16'd0, 12'h009, $urandom)));
+        void'(offer(config_packet(4'd3, 16'd0, 12'h00A, $urandom)));
+        void'(offer(config_packet(4'd3, 16'd0, 12'h00B, $urandom)));
+      end
+    end
+    block_last = next_handle - 16'd1;
+  endfunction
+
+  task automatic wait_answered(bit [15:0] handle, int limit);
+    int start;
+    start = cycle;
+    while (!answered_at.exists(handle)) begin
+      @(posedge clk);
+      if (cycle - start > limit) begin
+        fail($sformatf("packet %h not answered within %0d cycles", handle, limit));
+        finish_run();
+      end
+    end
+  endtask
+
+  function automatic void expect_miss(bit [15:0] handle, bit [1:0] action, string what);
+    bit [31:0] word;
+    word = answer_of[handle];
+    if (word[31:30] != 2'd0 || word[23:22] != 2'b10 || word[17:16] != action)
+      fail($sformatf("%s: verdict %08h, expected a miss with action %0d", what, word, action));
+  endfunction
+
+  // Items are checked in packet order against the setting of the last mode write before
+  // them. A write must hold off the next packet for at least one cycle, and in a quiet
+  // port for at most 16.
+  task automatic check_block(string what, bit quiet);
+    bit setting;
+    wait_answered(block_last, 4000);
+    setting = monitor_now;
+    foreach (block_items[i]) begin
+      bit [15:0] handle;
+      bit [31:0] word;
+      string item;
+      handle = block_handles[i];
+      item = $sformatf("%s, item %0d", what, i);
+      if (!answer_of.exists(handle)) begin
+        fail($sformatf("%s: no answer", item));
+        continue;
+      end
+      word = answer_of[handle];
+      case (block_items[i])
+        ITEM_MISS0, ITEM_MISS2, ITEM_MISS3: expect_miss(handle, 2'(block_items[i]), item);
+        ITEM_MISS1: expect_miss(handle, setting ? 2'd3 : 2'd1, item);
+        ITEM_BYPASS: begin
+          if (word[31:30] != 2'd0 || word[23] || word[17:16] != 2'd0)
+            fail($sformatf("%s: verdict %08h, expected a bypass", item, word));
+        end
+        ITEM_TOGGLE, ITEM_SAME: begin
+          bit [15:0] next;
+          next = handle + 16'd1;
+          if (word != 32'h4000_0000) fail($sformatf("%s: mode write answered %08h", item, word));
+          setting = block_values[i];
+          monitor_writes++;
+          if (i > 0) begin
+            monitor_next_to_key++;
+            if (accepted_at[handle] - accepted_at[handle - 16'd1] == 1) monitor_adjacent++;
+          end
+          if (i + 1 < block_items.size()) begin
+            if (accepted_at[next] - accepted_at[handle] < monitor_gap_least) monitor_gap_least = accepted_at[next] - accepted_at[handle];
+            if (accepted_at[next] - accepted_at[handle] > monitor_gap_most) monitor_gap_most = accepted_at[next] - accepted_at[handle];
+            if (accepted_at[next] - accepted_at[handle] < 2)
+              fail($sformatf("%s: packet accepted in the cycle after a mode write", item));
+            if (quiet && accepted_at[next] - accepted_at[handle] > 17)
+              fail($sformatf("%s: ing_ready low for %0d cycles after a mode write", item,
+                             accepted_at[next] - accepted_at[handle] - 1));
+          end
+        end
+        ITEM_READ: begin
+          if (word != {2'd1, 29'd0, setting})
+            fail($sformatf("%s: mode read answered %08h, expected monitor %0d", item, word, setting));
+        end
+        ITEM_BAD_WRITE, ITEM_BAD_READ, ITEM_OTHER_WRITE, ITEM_OTHER_READ: begin
+          if (word[31:30] != 2'd3) fail($sformatf("%s: answered %08h, expected error", item, word));
+        end
+        default: ;
+      endcase
+    end
+    monitor_now = setting;
+  endtask
+
+  task automatic run_block(int items[$], string what, bit quiet);
+    offer_block(items);
+    check_block(what, quiet);
+  endtask
+
+  // monitor mode, from the mode register to the verdicts and counters
+  task automatic test_monitor();
+    int items[$];
+    cycle_limit = 110000;
+    monitor_now = 0;
+    monitor_writes = 0;
+    monitor_next_to_key = 0;
+    monitor_adjacent = 0;
+    monitor_gap_least = 1000;
+    monitor_gap_most = 0;
+    monitor_wrong_indexes = '{0, 0};
+    monitor_wrong_targets = '{0, 0};
+    customer_count = 4;
+    protected_ports = '{PORT_DNS};
+    monitor_action = '{2'd1, 2'd3, 2'd2, 2'd1};
+
+    monitor_registers();
+    monitor_tap_reset();
+    monitor_bist();
+    monitor_core_resets();
+
+    // one class entry and three widened customers fill the pending queue
+    write_config(TARGET_EPOCH, 12'd0, 32'd4096);
+    write_config(TARGET_SWEEP, 12'd0, 32'd0);
+    write_class(0, PORT_DNS, 4'd1);
+    for (int c = 0; c < 4; c++)
+      write_config(TARGET_POLICY, 12'(c), policy_word((c < 3) ? 16'h0002 : 16'h0000, 6, monitor_action[c], 11'($urandom)));
+    wait_quiet();
+    wait_settled();
+    for (int i = 0; i < 24; i++) monitor_hits.push_back(make_key(PORT_DNS, 12'(i % 3)));
+    refresh_hits();
+
+    // the core reset cleared monitor, and no mode write came since
+    items = '{ITEM_MISS1, ITEM_READ, ITEM_MISS1, ITEM_HIT, ITEM_BYPASS, ITEM_MISS3, ITEM_MISS2};
+    run_block(items, "first keys after the core resets", 1);
+
+    monitor_latency();
+    monitor_egress();
+    monitor_counters();
+    monitor_traffic();
+    monitor_bank();
+    monitor_ecc();
+
+    // every counter once the port is quiet
+    traffic(MODE_OFF, 0, 0);
+    wait_quiet();
+    wait_cycles(40);
+    for (int c = 0; c < 8; c++) begin
+      read_counter(c, 0);
+      read_counter(c, 1);
+    end
+    wait_quiet();
+    $display("monitor: %0d mode writes, %0d of %0d accepted in the cycle after the packet before them",
+             monitor_writes, monitor_adjacent, monitor_next_to_key);
+    $display("monitor: the packet after a mode write was accepted %0d to %0d cycles after it", monitor_gap_least, monitor_gap_most);
+    if (monitor_adjacent * 2 < monitor_next_to_key)
+      fail("fewer than half the mode writes met a packet in the cycle before them");
+  endtask
+
+  // the keys of hit items are recorded again, so they stay within their window of six epochs
+  task automatic refresh_hits();
+    wait_quiet();
+    foreach (monitor_hits[i]) send_egress(monitor_hits[i]);
+    wait_quiet();
+  endtask
+
+  // reads, writes with the other data bits set, back-to-back writes and wrong index or target
+  task automatic monitor_registers();
+    int items[$];
+    items = '{ITEM_READ, ITEM_TOGGLE, ITEM_READ, ITEM_SAME, ITEM_READ, ITEM_TOGGLE, ITEM_READ, ITEM_SAME, ITEM_READ};
+    run_block(items, "mode register", 1);
+    items = '{ITEM_TOGGLE, ITEM_TOGGLE, ITEM_READ, ITEM_TOGGLE, ITEM_SAME, ITEM_TOGGLE, ITEM_TOGGLE, ITEM_TOGGLE, ITEM_READ};
+    run_block(items, "back-to-back mode writes", 1);
+    items = '{ITEM_BAD_WRITE, ITEM_READ, ITEM_BAD_WRITE, ITEM_READ, ITEM_BAD_READ, ITEM_BAD_READ, ITEM_TOGGLE,
+              ITEM_BAD_WRITE, ITEM_READ, ITEM_BAD_WRITE, ITEM_BAD_READ, ITEM_BAD_READ, ITEM_READ};
+    run_block(items, "mode register index errors", 1);
+    items = '{ITEM_OTHER_WRITE, ITEM_READ, ITEM_OTHER_READ, ITEM_OTHER_WRITE, ITEM_OTHER_READ, ITEM_TOGGLE,
+              ITEM_OTHER_WRITE, ITEM_READ, ITEM_OTHER_READ, ITEM_OTHER_WRITE, ITEM_OTHER_READ, ITEM_READ};
+    run_block(items, "targets above 5", 1);
+  endtask
+
+  // a TAP reset leaves the mode register as it is
+  task automatic monitor_tap_reset();
+    int items[$];
+    items = '{ITEM_TOGGLE, ITEM_READ};
+    if (!monitor_now) run_block(items, "before the TAP reset", 1);
+    trst_n = 1'b0;
+    #55;
+    tap_release_and_idcode("after a TAP reset with monitor set");
+    items = '{ITEM_READ};
+    run_block(items, "after the TAP reset", 1);
+  endtask
+
+  // BIST and the init walk after it leave the mode register as it is
+  task automatic monitor_bist();
+    int items[$];
+    int start;
+    int update_cycle;
+    int cycles;
+    items = '{ITEM_TOGGLE, ITEM_READ};
+    if (!monitor_now) run_block(items, "before BIST", 1);
+    wait_quiet();
+    bist_start(start);
+    model.init_walk();
+    wait_cycles(8);
+    expect_ready_low = 1;
+    bist_wait_done(start, BIST_LIMIT_CYCLES, cycles);
+    bist_stop(update_cycle);
+    expect_ready_low = 0;
+    wait_init_walk(update_cycle);
+    items = '{ITEM_READ};
+    run_block(items, "after BIST and the init walk", 1);
+  endtask
+
+  // Two core resets with monitor set. The first comes in mid-traffic, with packets offered
+  // from the first cycle after it ends. It also measures how many packets the port still takes
+  // after rst_n falls, so that in the second a mode write of 1 is the last packet accepted.
+  task automatic monitor_core_resets();
+    int items[$];
+    bit [15:0] probe[$];
+    bit [15:0] write_handle;
+    bit [15:0] read_handle;
+    int fall;
+    int late;
+
+    items = '{ITEM_TOGGLE, ITEM_READ};
+    if (!monitor_now) run_block(items, "before the core reset", 1);
+    traffic(MODE_RANDOM, 60, 60);
+    wait_cycles(300);
+    ingress_pct = 0;
+    while (ingress_queue.size() > 0) @(posedge clk);
+    @(posedge clk);
+    #(period_ns / 4.0);
+    for (int i = 0; i < 8; i++) probe.push_back(offer(make_key(PORT_DNS, 12'd0)));
+    while (!accepted_at.exists(probe[0])) begin
+      @(posedge clk);
+      #(period_ns / 4.0);
+    end
+    fall = cycle;
+    rst_n = 1'b0;
+    traffic(MODE_OFF, 0, 0);
+    read_handle = offer(mode_read(12'd0));
+    wait_cycles(40);
+    late = 0;
+    for (int i = 1; i < probe.size(); i++) begin
+      if (accepted_at.exists(probe[i])) begin
+        if (accepted_at[probe[i]] != fall + i) fail("packets after rst_n fell were not taken in consecutive cycles");
+        late = i;
+      end
+    end
+    $display("monitor: the port took %0d packets after rst_n fell", late);
+    #(period_ns / 4.0);
+    rst_n = 1'b1;
+    @(posedge clk);
+    if (ing_valid !== 1'b1) fail("no packet offered in the first cycle after the core reset ended");
+    wait_answered(read_handle, INIT_WALK_CYCLES + 6000);
+    for (int i = 0; i <= late; i++)
+      if (answer_of.exists(probe[i])) fail("a packet accepted before the core reset was answered");
+    if (answer_of[read_handle] != 32'h4000_0000)
+      fail($sformatf("mode read after the core reset answered %08h, expected 40000000", answer_of[read_handle]));
+    monitor_now = 0;
+
+    // a write of 1 accepted in the last ready cycle before the reset, and a read behind it
+    wait_quiet();
+    @(posedge clk);
+    #(period_ns / 4.0);
+    if (late == 0) begin
+      write_handle = offer(mode_write(12'd0, 1'b1));
+      read_handle = offer(mode_read(12'd0));
+      @(posedge clk);
+      #(period_ns / 4.0);
+      rst_n = 1'b0;
+    end else begin
+      rst_n = 1'b0;
+      repeat (late - 1) begin
+        @(posedge clk);
+        #(period_ns / 4.0);
+      end
+      write_handle = offer(mode_write(12'd0, 1'b1));
+      read_handle = offer(mode_read(12'd0));
+    end
+    wait_cycles(40);
+    if (!accepted_at.exists(write_handle) || accepted_at.exists(read_handle))
+      fail("the mode write was not the last packet accepted before the core reset");
+    #(period_ns / 4.0);
+    rst_n = 1'b1;
+    wait_answered(read_handle, INIT_WALK_CYCLES + 6000);
+    if (answer_of.exists(write_handle)) fail("a mode write accepted before the core reset was answered");
+    if (answer_of[read_handle] != 32'h4000_0000)
+      fail($sformatf("mode read after a write in the last cycle before the core reset answered %08h, expected 40000000",
+                     answer_of[read_handle]));
+    wait_quiet();
+  endtask
+
+  // verdict latency of the same keys with monitor clear and set
+  task automatic monitor_latency();
+    bit [191:0] keys[$];
+    int latency[2][$];
+    int items[$];
+    keys = '{monitor_miss_key(1), monitor_miss_key(3), monitor_miss_key(2), monitor_hits[0], make_key(random_port(0), 12'd0)};
+    wait_quiet();
+    for (int round = 0; round < 2; round++) begin
+      if (round == 1) begin
+        items = '{ITEM_TOGGLE};
+        run_block(items, "latency", 1);
+        wait_quiet();
+      end
+
+      // away from an advance, so no walk of the sweep shares the banks
+      while (model.advances_possible(cycle + 400) != model.advances_sure(cycle - 1200)) @(posedge clk);
+      foreach (keys[i]) begin
+        bit [15:0] handle;
+        handle = offer(keys[i]);
+        wait_answered(handle, 100);
+        latency[round].push_back(answered_at[handle] - accepted_at[handle]);
+        if (i == 0) expect_miss(handle, monitor_now ? 2'd3 : 2'd1, "latency drop miss");
+        wait_quiet();
+      end
+    end
+    foreach (keys[i]) begin
+      if (latency[0][i] != latency[1][i] || latency[0][i] > 16)
+        fail($sformatf("latency of key %0d: %0d cycles with monitor %0d, %0d with monitor %0d",
+                       i, latency[0][i], !monitor_now, latency[1][i], monitor_now));
+    end
+    $display("monitor: verdict latency %0d (drop miss), %0d, %0d (misses), %0d (hit), %0d (bypass) cycles with either setting",
+             latency[0][0], latency[0][1], latency[0][2], latency[0][3], latency[0][4]);
+    monitor_base_latency = latency[0][0];
+  endtask
+
+  // A mode write among egress keys to every bank in turn leaves egr_ready high, and every
+  // key is recorded.
+  task automatic monitor_egress();
+    bit [191:0] keys[$];
+    int items[$];
+    int first;
+    int low;
+    int hits;
+    bit offered;
+    for (int i = 0; i < 48; i++) keys.push_back(key_in_bank(i % 4, (i / 4) % BANKS, 0, 255, PORT_DNS, 12'(i % 3)));
+    wait_quiet();
+    first = egress_accepted;
+    foreach (keys[i]) send_egress(keys[i]);
+    items = '{ITEM_MISS1, ITEM_TOGGLE, ITEM_MISS1};
+    low = 0;
+    offered = 0;
+    while (egress_queue.size() > 0) begin
+      @(posedge clk);
+      #(period_ns / 4.0);
+      if (egr_ready !== 1'b1) low++;
+      if (!offered && egress_accepted - first >= 16) begin
+        offer_block(items);
+        offered = 1;
+      end
+    end
+    check_block("mode write among egress keys", 1);
+    if (low > 0) fail($sformatf("egr_ready low in %0d cycles around a mode write", low));
+    wait_quiet();
+    hits = model.observed[2];
+    foreach (keys[i]) send_ingress(keys[i]);
+    wait_quiet();
+    if (model.observed[2] - hits != keys.size())
+      fail($sformatf("%0d of %0d keys recorded around a mode write hit", model.observed[2] - hits, keys.size()));
+  endtask
+
+  // counter 4 counts drop verdicts and counter 5 pass-and-mark verdicts, as they leave
+  task automatic monitor_counters();
+    int items[$];
+    longint start_count[6];
+    longint end_count[6];
+    refresh_hits();
+    for (int round = 0; round < 2; round++) begin
+      int drops;
+      int marks;
+      counter_value(4, start_count[4]);
+      counter_value(5, start_count[5]);
+      items = '{ITEM_MISS1, ITEM_MISS3, ITEM_MISS1, ITEM_HIT, ITEM_MISS1, ITEM_MISS2, ITEM_BYPASS, ITEM_MISS1,
+                ITEM_MISS3, ITEM_MISS1, ITEM_BYPASS, ITEM_MISS3, ITEM_HIT, ITEM_MISS2};
+      run_block(items, "counted keys", 1);
+      counter_value(4, end_count[4]);
+      counter_value(5, end_count[5]);
+      drops = monitor_now ? 0 : 5;
+      marks = monitor_now ? 8 : 3;
+      if (end_count[4] - start_count[4] != drops || end_count[5] - start_count[5] != marks)
+        fail($sformatf("counters 4 and 5 rose by %0d and %0d with monitor %0d, expected %0d and %0d",
+                       end_count[4] - start_count[4], end_count[5] - start_count[5], monitor_now, drops, marks));
+      items = '{ITEM_TOGGLE};
+      run_block(items, "counters", 1);
+    end
+  endtask
+
+  // mode writes among keys under random traffic at 60% on both pipes
+  task automatic monitor_traffic();
+    int items[$];
+    int other;
+    refresh_hits();
+    traffic(MODE_RANDOM, 60, 60);
+    wait_cycles(200);
+    for (int round = 0; round < 30; round++) begin
+      wait_cycles($urandom_range(10, 60));
+
+      // from here customer 2 misses with action 0; action bits are not held back
+      if (round == 15) begin
+        bit [15:0] handle;
+        handle = offer(config_packet(4'd1, TARGET_POLICY, 12'd2, policy_word(16'h0002, 6, 0, 11'($urandom))));
+        wait_answered(handle, 4000);
+        monitor_action[2] = 2'd0;
+      end
+      other = monitor_action[2];
+      case (round % 6)
+        0: items = '{ITEM_MISS3, ITEM_BYPASS, ITEM_HIT, ITEM_MISS1, ITEM_MISS1, ITEM_TOGGLE, ITEM_MISS1, ITEM_MISS1, other, ITEM_HIT};
+        1: items = '{ITEM_MISS1, ITEM_TOGGLE, ITEM_TOGGLE, ITEM_MISS1, ITEM_READ, other};
+        2: items = '{ITEM_MISS1, ITEM_TOGGLE, ITEM_MISS1, ITEM_TOGGLE, ITEM_MISS1, ITEM_READ};
+        3: items = '{ITEM_READ, ITEM_MISS1, ITEM_TOGGLE, ITEM_READ, ITEM_MISS1, ITEM_COUNTERS, ITEM_MISS1};
+        4: items = '{ITEM_MISS1, ITEM_BAD_WRITE, ITEM_MISS1, ITEM_OTHER_WRITE, ITEM_MISS1, ITEM_SAME, ITEM_MISS1, ITEM_BYPASS};
+        default: items = '{ITEM_HIT, ITEM_MISS1, ITEM_TOGGLE, other, ITEM_TOGGLE, ITEM_TOGGLE, ITEM_MISS1, ITEM_READ};
+      endcase
+      run_block(items, $sformatf("traffic round %0d", round), 0);
+    end
+    traffic(MODE_OFF, 0, 0);
+    wait_quiet();
+  endtask
+
+  // A mode write between two keys of one bucket whose bank queue is loaded with inserts and
+  // lookups, and a third key in an idle bank that overtakes the first one there.
+  task automatic monitor_bank();
+    int waited;
+    waited = 0;
+    for (int round = 0; round < 4; round++) begin
+      bit [191:0] first;
+      bit [191:0] second;
+      bit [191:0] elsewhere;
+      bit [15:0] handles[4];
+      bit old_value;
+      int shard;
+      int bank;
+      shard = round;
+      bank = (3 * round + 1) % BANKS;
+      first = key_in_bank(shard, bank, 0, 255, PORT_DNS, 12'd0);
+      second = key_in_bucket(bucket_of(first), PORT_DNS, 12'd0);
+      elsewhere = key_in_bank((shard + 1) % 4, bank, 0, 255, PORT_DNS, 12'd0);
+      wait_quiet();
+      for (int i = 0; i < 16; i++) send_egress(key_in_bank(shard, bank, 0, 255, PORT_DNS, 12'(1 + i % 2)));
+      wait_cycles(2);
+      for (int i = 0; i < 2; i++) send_ingress(key_in_bank(shard, bank, 0, 255, PORT_DNS, 12'(1 + i % 2)));
+      old_value = monitor_now;
+      handles[0] = offer(first);
+      handles[1] = offer(mode_write(12'd0, !old_value));
+      handles[2] = offer(second);
+      handles[3] = offer(elsewhere);
+      wait_answered(handles[3], 4000);
+      monitor_now = !old_value;
+      if (answer_of[handles[1]] != 32'h4000_0000) fail($sformatf("bank round %0d: mode write answered %08h", round, answer_of[handles[1]]));
+      expect_miss(handles[0], old_value ? 2'd3 : 2'd1, $sformatf("bank round %0d, key before the write", round));
+      expect_miss(handles[2], monitor_now ? 2'd3 : 2'd1, $sformatf("bank round %0d, key of its bucket after the write", round));
+      expect_miss(handles[3], monitor_now ? 2'd3 : 2'd1, $sformatf("bank round %0d, key of an idle bank after the write", round));
+      if (answered_at[handles[0]] - accepted_at[handles[0]] > monitor_base_latency) waited++;
+    end
+    if (waited == 0) fail("the key before the write never waited in its bank");
+    $display("monitor: the key before the write waited in its bank in %0d of 4 rounds", waited);
+  endtask
+
+  // Drop misses of a policy word stored with one flipped bit in its action field are
+  // converted like those of a clean word. A word with two flipped bits reads as zero, so its
+  // keys are bypassed whatever the mode.
+  task automatic monitor_ecc();
+    int items[$];
+    bit [15:0] handle;
+    bit [15:0] bypassed[2];
+    wait_quiet();
+    handle = offer(config_packet(4'd1, TARGET_POLICY, 12'd0, policy_word(16'h0002, 6, 1, 11'($urandom)), 32'h0008_0000, 7'd0));
+    wait_answered(handle, 4000);
+    items = '{ITEM_MISS1, ITEM_TOGGLE, ITEM_MISS1, ITEM_MISS1, ITEM_TOGGLE, ITEM_MISS1, ITEM_READ};
+    run_block(items, "policy word with one flipped bit", 1);
+
+    handle = offer(config_packet(4'd1, TARGET_POLICY, 12'd1, policy_word(16'h0002, 6, 1, 11'($urandom)), 32'h0010_0000, 7'h08));
+    wait_answered(handle, 4000);
+    bypassed[0] = offer(make_key(PORT_DNS, 12'd1));
+    items = '{ITEM_TOGGLE};
+    offer_block(items);
+    bypassed[1] = offer(make_key(PORT_DNS, 12'd1));
+    block_last = bypassed[1];
+    check_block("policy word with two flipped bits", 1);
+    foreach (bypassed[i]) begin
+      if (answer_of[bypassed[i]][23] || answer_of[bypassed[i]][17:16] != 2'd0)
+        fail($sformatf("key of a policy word with two flipped bits answered %08h, expected a bypass", answer_of[bypassed[i]]));
+    end
+    read_config(TARGET_POLICY, 12'd0);
+    read_config(TARGET_POLICY, 12'd1);
+    wait_quiet();
+  endtask
