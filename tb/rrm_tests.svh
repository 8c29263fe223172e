  // wait until offset cycles after the next epoch advance
  task automatic wait_after_advance(int offset);
    int centre;
    centre = model.next_advance_centre(cycle);
    while (cycle < centre + offset) @(posedge clk);
  endtask

  // wait until offset cycles after advance number n, or return at once if that is past
  task automatic wait_after_advance_number(int n, int offset);
    int earliest;
    int latest;
    model.advance_band(n, earliest, latest);
    while (cycle < earliest + ADVANCE_EARLY + offset) @(posedge clk);
  endtask

  // stop egress keys around configuration writes, so no key meets a half-written copy
  task automatic pause_egress();
    egress_pct = 0;
    while (egress_queue.size() > 0) @(posedge clk);
    wait_cycles(2);
  endtask

  // wait until every packet offered so far has been accepted
  task automatic wait_ingress_empty();
    int offered;
    offered = ingress_offered;
    while (ingress_accepted < offered) @(posedge clk);
    wait_cycles(20);
  endtask

  // sustained workload: both pipes at four keys in every five cycles
  task automatic test_workload();
    int window;
    int egress_start;
    int ingress_start;
    int egress_rate;
    int ingress_rate;
    cycle_limit = 60000;
    setup_protection(2);
    wait_settled();

    pattern_four_in_five = 1;
    backlog_limit = 64;
    traffic(MODE_RANDOM, 100, 100);
    wait_cycles(500);
    window = 5000;
    egress_start = egress_accepted;
    ingress_start = ingress_accepted;
    wait_cycles(window);
    egress_rate = ((egress_accepted - egress_start) * 1000 + window / 2) / window;
    ingress_rate = ((ingress_accepted - ingress_start) * 1000 + window / 2) / window;
    traffic(MODE_OFF, 0, 0);
    pattern_four_in_five = 0;
    $display("workload: %0d egress and %0d ingress keys in %0d cycles, backlog %0d and %0d",
             egress_accepted - egress_start, ingress_accepted - ingress_start, window,
             egress_queue.size(), ingress_queue.size());
    $display("FIGURE egress_keys_per_kcycle %0d", egress_rate);
    $display("FIGURE ingress_keys_per_kcycle %0d", ingress_rate);
    wait_quiet();
  endtask

  // verdict latency without contention, then ordering and one bank
  task automatic test_latency();
    bit [191:0] inserted[$];
    cycle_limit = 75000;
    setup_protection(4);

    // while the widenings wait for the ingress copy
    reorder_fill();
    replacement_count();
    ecc_count();
    wait_settled();
    for (int i = 0; i < 32; i++) begin
      bit [191:0] k;
      k = make_key(random_port(100), 12'(i % 2));
      send_egress(k);
      inserted.push_back(k);
      wait_cycles(3);
    end
    wait_quiet();

    max_latency = 0;
    latency_by_kind = 1;
    for (int i = 0; i < 96; i++) begin
      case (i % 3)
        0: send_ingress(inserted[i / 3]);
        1: send_ingress(make_key(random_port(100), 12'($urandom_range(1))));
        default: send_ingress(make_key(random_port(0), 12'($urandom_range(3))));
      endcase
      wait_quiet();
    end
    latency_by_kind = 0;
    $display("FIGURE verdict_latency_cycles %0d", max_latency);
    foreach (latency_low[kind]) begin
      string name;
      name = (kind == 0) ? "hit" : (kind == 1) ? "miss" : "bypass";
      $display("FIGURE verdict_latency_%s_shortest_cycles %0d", name, latency_low[kind]);
      $display("FIGURE verdict_latency_%s_longest_cycles %0d", name, latency_high[kind]);
    end
    if (max_latency > 16) fail($sformatf("verdict latency %0d cycles without contention, limit 16", max_latency));
    if (model.exact_verdicts < 96 || tally_hit.size() == 0) fail("latency keys were not looked up");

    ordering();
    one_bank();
    shard_contention();
    result_pileup();
    bank_floods();
    stress();
  endtask

  // insert then lookup of one key at gaps of -3 to 4 cycles
  task automatic ordering();
    int seen_hit[int];
    int seen_miss[int];
    tally_clear(cycle);
    for (int round = 0; round < 8; round++) begin
      for (int gap = -3; gap <= 4; gap++) begin
        bit [191:0] k;
        int free_before;
        k = make_key(random_port(100), 12'($urandom_range(1)));
        free_before = model.free_verdicts;
        @(posedge clk);
        if (gap >= 0) begin
          send_egress(k);
          wait_cycles(gap);
          send_ingress(k);
        end else begin
          send_ingress(k);
          wait_cycles(-gap);
          send_egress(k);
        end
        wait_quiet();
        if ((gap >= 2 || gap <= -2) && model.free_verdicts != free_before)
          fail($sformatf("lookup at gap %0d was not checked exactly", gap));
        if (gap >= 2 && tally_get(tally_hit, int'(k[171:160]), k[143:128]) == 0)
          fail($sformatf("lookup at gap %0d did not hit", gap));
        if (tally_get(tally_hit, int'(k[171:160]), k[143:128]) > 0) seen_hit[gap]++;
        else seen_miss[gap]++;
        tally_clear(cycle);
      end
    end
    for (int gap = -3; gap <= 4; gap++)
      $display("gap %0d: %0d hits, %0d misses", gap, seen_hit.exists(gap) ? seen_hit[gap] : 0,
               seen_miss.exists(gap) ? seen_miss[gap] : 0);

    // two keys of one bucket, inserted and looked up back to back
    for (int round = 0; round < 6; round++) begin
      bit [191:0] first;
      bit [191:0] second;
      int b;
      first = make_key(PORT_DNS, 12'd1);
      b = bucket_of(first);
      second = key_in_bank(b / (256 * BANKS), (b / 256) % BANKS, b % 256, b % 256, PORT_NTP, 12'd1);
      @(posedge clk);
      send_egress(first);
      send_egress(second);
      send_ingress(second);
      send_ingress(first);
      send_ingress(second);
      send_ingress(first);
      wait_quiet();
    end
  endtask

  // many keys to one bank: credits run out, ready falls, nothing is lost
  task automatic one_bank();
    bit [191:0] keys[$];
    int shard;
    int bank;
    shard = 1;
    bank = 5 % BANKS;
    for (int i = 0; i < 192; i++)
      keys.push_back(key_in_bank(shard, bank, 0, 255, random_port(90), 12'($urandom_range(1))));

    // both pipes flat out into the bank
    backlog_limit = 1000;
    saw_egress_stall = 0;
    saw_ingress_stall = 0;
    foreach (keys[i]) send_egress(keys[i]);
    wait_cycles(3);
    foreach (keys[i]) begin
      send_ingress(keys[i]);
      if (i % 4 == 0) send_ingress(key_in_bank(shard, bank, 0, 255, random_port(100), 12'($urandom_range(1))));
    end
    wait_quiet();
    if (!saw_egress_stall) fail("egress ready never fell with every key in one bank");
    if (!saw_ingress_stall) fail("ingress ready never fell with every key in one bank");

    // every insert is still there unless its bucket replaced it
    tally_clear(cycle);
    foreach (keys[i]) send_ingress(keys[i]);
    wait_quiet();
    if (tally_hit.size() == 0) fail("no key of the bank hit after the burst");

    // keys of one bank mixed with keys elsewhere, lookups two cycles behind
    for (int i = 0; i < 64; i++) begin
      bit [191:0] k;
      k = (i % 2) ? key_in_bank(shard, bank, 0, 255, PORT_DNS, 12'($urandom_range(1))) : random_key();
      send_egress(k);
      keys.push_back(k);
    end
    wait_cycles(2);
    for (int i = keys.size() - 64; i < keys.size(); i++) send_ingress(keys[i]);
    wait_quiet();
    backlog_limit = 8;
  endtask

  // shortest epoch, one bank saturated, probes looked up past their wrap
  task automatic test_aging();
    int first_advance;
    bit [191:0] probes[$];
    int probe_epoch[$];
    int shard;
    int bank;
    cycle_limit = 80000;
    protected_ports = '{PORT_DNS};
    write_config(TARGET_EPOCH, 12'd0, 32'd4096);
    write_config(TARGET_SWEEP, 12'd0, 32'd0);
    write_class(0, PORT_DNS, 4'd1);
    write_config(TARGET_POLICY, 12'd0, policy_word(16'h0002, 6, 1));
    write_config(TARGET_POLICY, 12'd1, policy_word(16'h0002, 6, 3));
    write_config(TARGET_POLICY, 12'd2, policy_word(16'h0003, 4, 2));
    wait_quiet();
    shard = 2;
    bank = 3 % BANKS;
    for (int i = 0; i < 128; i++) key_set.push_back(key_in_bank(shard, bank, 0, 127, PORT_DNS, 12'd1));
    lookup_set = key_set;

    // probes go in during epochs 1 to 3 and are looked up in epochs 8 to 10
    backlog_limit = 16;
    traffic(MODE_SET, 100, 100);
    first_advance = model.advances_possible(cycle);
    for (int epoch = 1; epoch <= 10; epoch++) begin
      wait_after_advance_number(first_advance + epoch, 1200);
      if (epoch == 8) tally_clear(cycle);
      if (epoch == 2) forward_rows_insert(shard, bank);

      // the refresh goes first in its epoch, while every walk is over and the banks are idle
      if (epoch == 7) begin
        traffic(MODE_OFF, 0, 0);
        wait_quiet();
        forward_rows_refresh();
        traffic(MODE_SET, 100, 100);
      end

      if (epoch <= 7) age_keys_insert(shard, bank);
      if (epoch >= 5 && epoch <= 7) oldest_rows(epoch - 5, shard, bank);
      if (epoch <= 3) begin
        for (int i = 0; i < 4; i++) begin
          bit [191:0] k;
          k = key_in_bank(shard, bank, 128, 255, PORT_DNS, 12'd0);
          send_egress(k);
          probes.push_back(k);
          probe_epoch.push_back(epoch);
        end
      end
      wait_cycles(400);
      if (epoch >= 8) foreach (probes[i]) send_ingress(probes[i]);

      // the saturated bank rests while the rows of the other banks are looked up
      if (epoch == 8) begin
        traffic(MODE_OFF, 0, 0);
        wait_quiet();
        forward_rows_lookup();
        traffic(MODE_SET, 100, 100);
      end
      if (epoch == 9) begin
        traffic(MODE_OFF, 0, 0);
        wait_quiet();
        age_keys_lookup();
        traffic(MODE_SET, 100, 100);
      end
    end
    wait_cycles(200);
    traffic(MODE_OFF, 0, 0);
    wait_quiet();
    if (!saw_egress_stall || !saw_ingress_stall) fail("the bank was never saturated");

    // ages 5 to 9 in epochs 8 to 10, twelve hits and the rest misses
    if (tally_get(tally_hit, 0, PORT_DNS) != 12 || tally_get(tally_miss, 0, PORT_DNS) != 24)
      fail($sformatf("probes gave %0d hits and %0d misses, expected 12 and 24",
                     tally_get(tally_hit, 0, PORT_DNS), tally_get(tally_miss, 0, PORT_DNS)));
  endtask

  // rows of four keys in every bank but the saturated one, alternately of customer 1
  // (window 6) and customer 2 (window 4, mask bit 0 also set)
  bit [191:0] forward_rows[$];
  bit [191:0] age_keys[$];
  int         age_key_epoch[$];
  bit         age_bucket_used[int];

  task automatic forward_rows_insert(int skip_shard, int skip_bank);
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (s == skip_shard && b == skip_bank) continue;
        for (int r = 0; r < 2; r++) begin
          bit [191:0] k;
          do k = key_in_bank(s, b, 0, 255, PORT_DNS, 12'(1 + r));
          while (!bucket_empty(bucket_of(k)) || age_bucket_used.exists(bucket_of(k)));
          age_bucket_used[bucket_of(k)] = 1;
          forward_rows.push_back(k);
          for (int i = 0; i < 3; i++) forward_rows.push_back(bucket_mate(k, i));
        end
      end
    end
    foreach (forward_rows[i]) send_egress(forward_rows[i]);
  endtask

  // Five epochs after the rows went in, the bank's other row takes three inserts and then way 0
  // of each window-4 row is refreshed. A lookup follows the refresh through the bank, and must
  // hit. Every bank gets each of three lags, so one of its lookups reads the row that the
  // refresh's merge forwards, and the others the row being written or the written row.
  task automatic forward_rows_refresh();
    int rows;
    int hits;
    int free_before;
    rows = forward_rows.size() / 4;
    hits = model.observed[2];
    free_before = model.free_verdicts;
    for (int lag = 0; lag < 3; lag++) begin
      for (int r = 1; r < rows; r += 2) begin
        for (int i = 1; i < 4; i++) send_egress(forward_rows[4 * (r - 1) + i]);
        send_egress(forward_rows[4 * r]);
        wait_cycles(5 + lag);
        send_ingress(forward_rows[4 * r]);
        wait_cycles(2);
      end
    end
    wait_quiet();
    if (model.observed[2] - hits != 3 * (rows / 2) || model.free_verdicts != free_before)
      fail($sformatf("%0d of %0d refreshed keys hit when looked up two or more cycles after the refresh",
                     model.observed[2] - hits, 3 * (rows / 2)));
  endtask

  // Six epochs later ways 1 to 3 of a window-4 row are of age 6 and miss, and those of a
  // window-6 row, refreshed an epoch before, hit. Each way
  // is looked up in the cycle of an insert that refreshes way 0 of its row, and again one
  // cycle after one, so the bank takes its age from the row forwarded by that insert's merge.
  task automatic forward_rows_lookup();
    int rows;
    int hits;
    int misses;
    rows = forward_rows.size() / 4;

    // class mask bit 0 of customer 2 is set, and protects nothing
    hits = model.observed[1];
    for (int i = 0; i < 16; i++) send_ingress(make_key(random_port(0), 12'd2));
    wait_quiet();
    if (model.observed[1] - hits != 16) fail("class 0 keys of a customer with mask bit 0 set were looked up");

    hits = model.observed[2];
    misses = model.observed[3];
    for (int r = 0; r < rows; r++) begin
      for (int i = 1; i < 4; i++) begin
        for (int lag = 0; lag < 2; lag++) begin
          send_egress(forward_rows[4 * r]);
          wait_cycles(lag);
          send_ingress(forward_rows[4 * r + i]);
          wait_cycles(4);
        end
      end
    end
    wait_quiet();
    if (model.observed[2] - hits != 6 * (rows / 2) || model.observed[3] - misses != 6 * (rows / 2))
      fail($sformatf("forwarded rows gave %0d hits and %0d misses, expected %0d each",
                     model.observed[2] - hits, model.observed[3] - misses, 6 * (rows / 2)));
  endtask

  // In epochs 1 to 7 one key of customer 1 (window 6) and one of customer 2 (window 4) go into
  // an empty bucket of every bank but the saturated one, behind up to three others. In epoch 9
  // their ages are 8 down to 2, so each key hits exactly while its age is within its
  // customer's window.

  task automatic age_keys_insert(int skip_shard, int skip_bank);
    int epoch;
    epoch = model.advances_sure(cycle);
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (s == skip_shard && b == skip_bank) continue;
        for (int customer = 1; customer <= 2; customer++) begin
          bit [191:0] k;
          int way;
          do k = key_in_bank(s, b, 0, 255, PORT_DNS, 12'(customer));
          while (!bucket_empty(bucket_of(k)) || age_bucket_used.exists(bucket_of(k)));
          age_bucket_used[bucket_of(k)] = 1;

          // other keys of the bucket go first, so each way of each bank meets every age
          way = (epoch + 2 * customer + s + b) % 4;
          for (int i = 0; i < way; i++) send_egress(bucket_mate(k, i));
          age_keys.push_back(k);
          age_key_epoch.push_back(epoch);
          send_egress(k);
        end
      end
    end
  endtask

  task automatic age_keys_lookup();
    int epoch;
    int hits;
    int misses;
    int expect_hits;
    int expect_misses;
    epoch = model.advances_sure(cycle);
    hits = model.observed[2];
    misses = model.observed[3];
    expect_hits = 0;
    expect_misses = 0;
    if (model.advances_possible(cycle + 1000) != epoch) fail("aged keys looked up too near an advance");
    foreach (age_keys[i]) begin
      int window;
      window = (age_keys[i][171:160] == 12'd1) ? 6 : 4;
      if (epoch - age_key_epoch[i] <= window) expect_hits++;
      else expect_misses++;
      send_ingress(age_keys[i]);
    end
    wait_quiet();
    if (model.advances_possible(cycle) != epoch) fail("aged keys were looked up across an advance");
    $display("aged keys: %0d hits and %0d misses over ages %0d to %0d",
             model.observed[2] - hits, model.observed[3] - misses,
             epoch - age_key_epoch[age_key_epoch.size() - 1], epoch - age_key_epoch[0]);
    if (model.observed[2] - hits != expect_hits || model.observed[3] - misses != expect_misses)
      fail($sformatf("aged keys gave %0d hits and %0d misses, expected %0d and %0d",
                     model.observed[2] - hits, model.observed[3] - misses, expect_hits, expect_misses));
  endtask

  // Replacement of the oldest way when one other way is a little younger. Over three epochs a
  // bucket gets ways of ages 1 (the young way), 2 (the old way) and 0, so only the old way may
  // be replaced, and the young way's key must still hit. Each bank takes four of the twelve
  // ordered way pairs.
  bit [191:0] oldest_keys[$];
  int         oldest_young[$];
  int         oldest_old[$];

  task automatic oldest_rows(int step, int skip_shard, int skip_bank);
    int rows;
    int hits;
    int misses;
    traffic(MODE_OFF, 0, 0);
    wait_quiet();
    rows = oldest_young.size();
    case (step)
      0: begin
        for (int s = 0; s < 4; s++) begin
          for (int b = 0; b < BANKS; b++) begin
            if (s == skip_shard && b == skip_bank) continue;
            for (int j = 0; j < 4; j++) begin
              bit [191:0] k;
              int pair;
              do k = key_in_bank(s, b, 0, 255, PORT_DNS, 12'd1);
              while (!bucket_empty(bucket_of(k)) || age_bucket_used.exists(bucket_of(k)));
              age_bucket_used[bucket_of(k)] = 1;
              pair = (4 * (s * BANKS + b) + j) % 12;
              oldest_young.push_back(pair / 3);
              oldest_old.push_back((pair / 3 + 1 + pair % 3) % 4);
              oldest_keys.push_back(k);
              for (int i = 0; i < 4; i++) oldest_keys.push_back(bucket_mate(k, i));
              for (int w = 0; w < 4; w++) send_egress(oldest_keys[oldest_keys.size() - 5 + w]);
            end
          end
        end
      end
      1: for (int r = 0; r < rows; r++) send_egress(oldest_keys[5 * r + oldest_young[r]]);
      default: begin
        for (int r = 0; r < rows; r++) begin
          for (int w = 0; w < 4; w++)
            if (w != oldest_young[r] && w != oldest_old[r]) send_egress(oldest_keys[5 * r + w]);
          send_egress(oldest_keys[5 * r + 4]);
        end
        wait_quiet();
        hits = model.observed[2];
        misses = model.observed[3];
        foreach (oldest_keys[i]) send_ingress(oldest_keys[i]);
        wait_quiet();
        if (model.observed[2] - hits != 4 * rows || model.observed[3] - misses != rows)
          fail($sformatf("rows with one oldest way gave %0d hits and %0d misses, expected %0d and %0d",
                         model.observed[2] - hits, model.observed[3] - misses, 4 * rows, rows));
      end
    endcase
    wait_quiet();
    traffic(MODE_SET, 100, 100);
  endtask

  // one key in every bank, looked up eight to fourteen advances later: the walk must have
  // cleared it at age 7, with the sweep interval at its largest, or it would look young again
  bit [191:0] sweep_probes[$];
  int         sweep_probe_cycle;

  task automatic sweep_probes_insert();
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < BANKS; b++)
        sweep_probes.push_back(key_in_bank(s, b, 0, 255, PORT_NTP, 12'd103));
    sweep_probe_cycle = cycle;
    foreach (sweep_probes[i]) send_egress(sweep_probes[i]);
    wait_quiet();
  endtask

  task automatic sweep_probes_lookup();
    int youngest;
    int oldest;
    youngest = model.advances_sure(cycle - 4) - model.advances_possible(sweep_probe_cycle + 200);
    oldest = model.advances_possible(cycle + 200) - model.advances_sure(sweep_probe_cycle - 4);
    $display("sweep probes looked up %0d to %0d advances after their inserts", youngest, oldest);
    if (youngest < 8 || oldest > 14) fail("sweep probes looked up outside ages 8 to 14");
    foreach (sweep_probes[i]) send_ingress(sweep_probes[i]);
  endtask

  // protection widened, narrowed, remapped and cancelled in mid-traffic
  task automatic test_protection();
    int customers[4];
    bit [15:0] ports[2];
    cycle_limit = 90000;
    customers = '{100, 101, 102, 103};
    ports = '{PORT_NTP, PORT_SNMP};
    protected_ports = '{PORT_NTP, PORT_SNMP};
    write_config(TARGET_EPOCH, 12'd0, 32'd4096);
    write_class(1, PORT_NTP, 4'd2);
    write_class(2, PORT_SNMP, 4'd3);
    write_config(TARGET_POLICY, 12'd101, policy_word(16'h0004, 6, 1));
    write_config(TARGET_POLICY, 12'd103, policy_word(16'h001C, 6, 1));
    write_config(TARGET_SWEEP, 12'd0, 32'd7);
    wait_quiet();
    sweep_probes_insert();
    foreach (customers[c]) foreach (ports[p]) for (int i = 0; i < 6; i++)
      key_set.push_back(make_key(ports[p], 12'(customers[c])));
    lookup_set = key_set;
    customer_count = 4;
    flood = 1;
    traffic(MODE_SET, 30, 30);
    fork
      counter_crossing();
    join_none
    wait_settled();
    wait_after_advance(1500);
    if (tally_get(tally_hit, 101, PORT_NTP) == 0 || tally_get(tally_hit, 103, PORT_SNMP) == 0)
      fail("the first widenings did not reach the ingress copy");

    // widen 100, narrow 101, remap entry 2 to class 4, widen 102
    pause_egress();
    write_config(TARGET_POLICY, 12'd100, policy_word(16'h0004, 6, 1));
    write_config(TARGET_POLICY, 12'd101, policy_word(16'h0000, 6, 1));
    write_class(2, PORT_SNMP, 4'd4);
    write_config(TARGET_POLICY, 12'd102, policy_word(16'h0004, 6, 1));
    read_config(TARGET_PENDING, 12'd0);
    read_config(TARGET_CLASS, 12'd2);
    read_config(TARGET_POLICY, 12'd100);
    wait_ingress_empty();
    egress_pct = 30;
    tally_clear(cycle + 40);

    // two advances later, narrow 102 again: its widening must not land
    wait_after_advance(0);
    wait_after_advance(1500);
    sweep_probes_lookup();
    pause_egress();
    write_config(TARGET_POLICY, 12'd102, policy_word(16'h0000, 6, 1));
    read_config(TARGET_PENDING, 12'd0);
    wait_ingress_empty();
    egress_pct = 30;

    // before the seventh advance
    for (int i = 0; i < 3; i++) wait_after_advance(0);
    wait_after_advance(1500);
    if (tally_get(tally_hit, 100, PORT_NTP) != 0 || tally_get(tally_bypass, 100, PORT_NTP) == 0)
      fail("customer 100 class 2 was looked up before seven advances");
    if (tally_get(tally_hit, 101, PORT_NTP) != 0 || tally_get(tally_miss, 101, PORT_NTP) != 0)
      fail("customer 101 class 2 was looked up after it was narrowed");
    if (tally_get(tally_bypass, 103, PORT_SNMP) == 0 || tally_class[tally_key(103, PORT_SNMP)] != 0)
      fail("remapped entry was not class 0 in the ingress copy before seven advances");
    if (tally_get(tally_hit, 103, PORT_NTP) == 0) fail("customer 103 class 2 stopped hitting");

    // after the seventh advance of those writes
    wait_after_advance(600);
    read_config(TARGET_PENDING, 12'd0);
    tally_clear(cycle);
    wait_after_advance(0);
    wait_after_advance(2000);
    if (tally_get(tally_hit, 100, PORT_NTP) == 0) fail("customer 100 class 2 did not hit after seven advances");
    if (tally_get(tally_hit, 103, PORT_SNMP) == 0 || tally_class[tally_key(103, PORT_SNMP)] != 4)
      fail("remapped keys did not hit as class 4 after seven advances");
    if (tally_get(tally_bypass, 102, PORT_NTP) == 0 || tally_get(tally_hit, 102, PORT_NTP) != 0
        || tally_get(tally_miss, 102, PORT_NTP) != 0)
      fail("cancelled widening of customer 102 reached the ingress copy");
    read_config(TARGET_PENDING, 12'd0);
    read_config(TARGET_CLASS, 12'd2);
    read_config(TARGET_POLICY, 12'd102);
    traffic(MODE_OFF, 0, 0);
    flood = 0;
    wait_quiet();
    if (!crossing_done) fail("counter 0 never reached 65,536 during the run");
    read_counter(0, 0);
    read_counter(0, 1);
    wait_quiet();
  endtask

  // low then high half of counter 0 around its 16-bit carry, under traffic
  bit crossing_done;

  task automatic counter_crossing();
    int keys_before_high;
    crossing_done = 0;
    while (model.observed[0] + expected.size() + ingress_queue.size() < 65536 - 24) @(posedge clk);
    read_counter(0, 0);
    wait_cycles(80);
    keys_before_high = model.observed[0] + expected.size() + ingress_queue.size() - 1;
    read_counter(0, 1);
    read_counter(1, 0);
    read_counter(1, 1);
    if (keys_before_high < 65536 + 8) fail("counter 0 did not pass 65,536 between the two reads");
    crossing_done = 1;
  endtask

  // registers, ECC and the pending queue, then counters
  task automatic test_counters();
    bit [191:0] crowd[$];
    bit [191:0] k;
    int b;
    cycle_limit = 60000;

    // reset values and errors
    read_config(TARGET_CLASS, 12'd0);
    read_config(TARGET_CLASS, 12'd15);
    read_config(TARGET_EPOCH, 12'd0);
    read_config(TARGET_SWEEP, 12'd0);
    read_config(TARGET_PENDING, 12'd0);
    read_config(TARGET_POLICY, 12'd0);
    read_config(TARGET_POLICY, 12'd4095);
    read_config(16'd5, 12'd0);
    read_config(16'hFFFF, 12'd0);
    read_config(TARGET_CLASS, 12'd16);
    read_config(TARGET_EPOCH, 12'd1);
    read_config(TARGET_PENDING, 12'd2);
    write_config(TARGET_PENDING, 12'd0, 32'd1);
    write_config(16'd7, 12'd0, 32'd1);
    write_config(TARGET_SWEEP, 12'd4, 32'd1);
    send_ingress(config_packet(4'd3, 16'd0, 12'h010, 0));
    send_ingress(config_packet(4'd3, 16'd0, 12'h80F, 0));
    for (int kind = 4; kind < 16; kind++) send_ingress(config_packet(4'(kind), 16'd0, 12'd0, 0));
    wait_quiet();

    // register writes; an epoch length below 4,096 acts as 4,096
    write_config(TARGET_EPOCH, 12'd0, 32'hF000_0064);
    write_config(TARGET_SWEEP, 12'd0, 32'hFFFF_FFF5);
    read_config(TARGET_EPOCH, 12'd0);
    read_config(TARGET_SWEEP, 12'd0);
    write_config(TARGET_SWEEP, 12'd0, 32'd0);
    write_config(TARGET_POLICY, 12'd7, policy_word(16'h0000, 6, 1, 11'h5A5));
    read_config(TARGET_POLICY, 12'd7);
    wait_quiet();

    // ECC: one flip corrected, two flips read as an error
    write_config(TARGET_POLICY, 12'd300, policy_word(16'h0000, 5, 2, 11'h123), 32'h0000_0080, 7'd0);
    write_config(TARGET_POLICY, 12'd301, policy_word(16'h0000, 4, 1, 11'h321), 32'h0000_0008, 7'h04);
    write_config(TARGET_POLICY, 12'd303, policy_word(16'h0000, 3, 3, 11'h0F0), 32'h0000_0000, 7'h01);
    write_config(TARGET_POLICY, 12'd304, policy_word(16'h0000, 2, 2, 11'h00F), 32'h8000_0001, 7'd0);
    wait_quiet();
    read_config(TARGET_POLICY, 12'd300);
    read_config(TARGET_POLICY, 12'd301);
    read_config(TARGET_POLICY, 12'd303);
    read_config(TARGET_POLICY, 12'd304);
    read_config(TARGET_POLICY, 12'd300);
    wait_quiet();
    wait_cycles(40);
    read_counter(7, 0);
    read_counter(7, 1);
    wait_quiet();

    // four widenings fill the pending queue; a fifth is busy
    standard_classes();
    standard_policies(4);
    read_config(TARGET_PENDING, 12'd0);
    write_config(TARGET_POLICY, 12'd2, policy_word(16'h0002, 6, 1));
    write_class(9, 16'd7777, 4'd5);
    write_config(TARGET_POLICY, 12'd1, policy_word(16'h0006, 3, 2));
    write_config(TARGET_POLICY, 12'd5, policy_word(16'h0000, 3, 2));
    write_class(10, 16'd8888, 4'd0);
    read_config(TARGET_PENDING, 12'd0);
    read_config(TARGET_POLICY, 12'd2);
    read_config(TARGET_POLICY, 12'd5);
    read_config(TARGET_CLASS, 12'd9);
    read_config(TARGET_CLASS, 12'd0);
    read_config(TARGET_POLICY, 12'd1);
    wait_quiet();

    // recorded at once, looked up only after seven advances
    k = make_key(PORT_DNS, 12'd0);
    send_egress(k);
    wait_cycles(10);
    send_ingress(k);
    wait_quiet();
    wait_cycles(1000);
    read_config(TARGET_PENDING, 12'd0);
    wait_quiet();

    // protected traffic: hits, misses of every action, replacements
    wait_settled();
    send_egress(k);
    wait_cycles(10);
    send_ingress(k);
    wait_quiet();
    if (tally_get(tally_hit, 0, PORT_DNS) == 0) fail("customer 0 did not hit after seven advances");
    crowd.push_back(make_key(PORT_DNS, 12'd0));
    b = bucket_of(crowd[0]);
    for (int i = 1; i < 6; i++)
      crowd.push_back(key_in_bank(b / (256 * BANKS), (b / 256) % BANKS, b % 256, b % 256, PORT_DNS, 12'd0));
    foreach (crowd[i]) begin
      send_egress(crowd[i]);
      wait_cycles(4);
    end
    foreach (crowd[i]) send_ingress(crowd[i]);
    wait_quiet();
    traffic(MODE_RANDOM, 60, 60);
    wait_cycles(1500);
    traffic(MODE_OFF, 0, 0);
    wait_quiet();
    write_config(TARGET_POLICY, 12'd1, policy_word(16'h0006, 3, 1));
    wait_quiet();
    traffic(MODE_RANDOM, 60, 60);
    wait_cycles(1000);
    traffic(MODE_OFF, 0, 0);
    wait_quiet();
    wait_cycles(40);
    for (int c = 0; c < 8; c++) begin
      read_counter(c, 0);
      read_counter(c, 1);
    end
    wait_quiet();

    // two flips in both copies of a protected word: nothing protected
    write_config(TARGET_POLICY, 12'd0, policy_word(16'h0006, 6, 1), 32'h0000_0100, 7'h02);
    wait_quiet();
    k = make_key(PORT_DNS, 12'd0);
    send_egress(k);
    wait_cycles(10);
    send_ingress(k);
    read_config(TARGET_POLICY, 12'd0);
    wait_quiet();

    // one flip: corrected, but the mask read as zero, so it is held back again
    write_config(TARGET_POLICY, 12'd0, policy_word(16'h0006, 6, 1), 32'h0000_0002, 7'h00);
    read_config(TARGET_PENDING, 12'd0);
    wait_quiet();
    send_egress(k);
    wait_cycles(10);
    send_ingress(k);
    read_config(TARGET_POLICY, 12'd0);
    wait_quiet();
    wait_cycles(40);
    read_counter(7, 0);
    read_counter(7, 1);
    wait_quiet();

    // A class write takes a queue entry even at class 0, so it comes after the queue checks
    // above. It reads back at once.
    write_class(3, 16'd4444, 4'd0);
    read_config(TARGET_CLASS, 12'd3);
    read_config(TARGET_PENDING, 12'd0);
    wait_quiet();
  endtask

  task automatic core_reset_pulse(int hold);
    #($urandom_range(1, 600) * 0.001);
    rst_n = 1'b0;
    wait_cycles(hold);
    #($urandom_range(1, 600) * 0.001);
    rst_n = 1'b1;
  endtask

  // core reset alone in mid-traffic and in mid-BIST
  task automatic test_core_reset();
    bit [63:0] value;
    int capture_cycle;
    int update_cycle;
    int release_cycle;
    int cycles;
    cycle_limit = 90000;
    setup_protection(4);
    tap_ir(IR_SCAN_CFG);
    tap_dr(2, 64'd2, value, capture_cycle, update_cycle);

    traffic(MODE_RANDOM, 60, 60);
    wait_cycles(800);
    core_reset_pulse(40);
    release_cycle = cycle;
    wait_cycles(4);
    if (egr_valid !== 1'b1 || ing_valid !== 1'b1) fail("no access waiting when the core reset ended");
    wait_ready(INIT_WALK_CYCLES + 6000);
    wait_cycles(500);
    traffic(MODE_OFF, 0, 0);
    wait_quiet();

    // the TAP kept its instruction and SCAN_CFG
    tap_dr(2, 64'd0, value, capture_cycle, update_cycle);
    if (value[1:0] !== 2'b10) fail($sformatf("SCAN_CFG %b after a core reset, expected 10", value[1:0]));

    // configuration is back to reset values
    read_config(TARGET_EPOCH, 12'd0);
    read_config(TARGET_CLASS, 12'd0);
    read_config(TARGET_PENDING, 12'd0);
    read_counter(0, 0);
    read_counter(0, 1);
    setup_protection(4);
    traffic(MODE_RANDOM, 60, 60);
    wait_cycles(1000);
    traffic(MODE_OFF, 0, 0);
    wait_quiet();

    // mid-BIST: BIST restarts after the reset, then the init walk
    bist_start(update_cycle);
    model.init_walk();
    wait_cycles(8);
    expect_ready_low = 1;
    wait_cycles(1000);
    core_reset_pulse(40);
    release_cycle = cycle;
    bist_wait_done(release_cycle, BIST_LIMIT_CYCLES + 2 * INIT_WALK_CYCLES, cycles);
    $display("BIST done %0d cycles after the core reset ended", cycles);
    bist_stop(update_cycle);
    expect_ready_low = 0;
    wait_init_walk(update_cycle);
    bist_expect_not_done("after run was cleared following a core reset");

    setup_protection(4);
    traffic(MODE_RANDOM, 60, 60);
    wait_cycles(1000);
  endtask

  // TAP reset alone in mid-traffic and in mid-BIST
  task automatic test_tap_reset();
    int update_cycle;
    int release_cycle;
    bit [63:0] value;
    int capture_cycle;
    bit [15:0] entry_read;
    cycle_limit = 140000;
    setup_protection(4);
    tap_ir(IR_SCAN_CFG);
    tap_dr(2, 64'd2, value, capture_cycle, update_cycle);

    traffic(MODE_RANDOM, 50, 50);
    wait_cycles(800);
    longest_ready_low = 0;
    #($urandom_range(1, 9000) * 0.001);
    trst_n = 1'b0;
    #55;
    tap_release_and_idcode("after a TAP reset in mid-traffic");
    tap_ir(IR_SCAN_CFG);
    tap_dr(2, 64'd0, value, capture_cycle, update_cycle);
    if (value[1:0] !== 2'b00) fail($sformatf("SCAN_CFG %b after a TAP reset, expected 00", value[1:0]));
    wait_cycles(1000);
    traffic(MODE_OFF, 0, 0);
    wait_quiet();
    if (longest_ready_low > 64) fail($sformatf("ready low for %0d cycles around a TAP reset", longest_ready_low));

    bist();

    // Port 80 is named by entry 0 at class 0 and entry 1 at class 5 in both copies, and entry 0
    // takes class 3 just before BIST, so its change is still queued when the walk starts.
    protected_ports = '{PORT_SHARED};
    write_class(0, PORT_SHARED, 4'd0);
    write_class(1, PORT_SHARED, 4'd5);
    wait_quiet();
    wait_settled();
    read_config(TARGET_CLASS, 12'd0);
    read_config(TARGET_CLASS, 12'd1);
    write_class(0, PORT_SHARED, 4'd3);
    read_config(TARGET_CLASS, 12'd0);
    read_config(TARGET_PENDING, 12'd0);
    wait_quiet();

    // BIST started under traffic, whose packets in flight are lost, then
    // stopped by a TAP reset: the init walk follows and traffic resumes
    traffic(MODE_RANDOM, 60, 60);
    wait_cycles(500);
    bist_start(update_cycle);
    wait_cycles(32);
    expected.delete();
    model.init_walk();
    expect_ready_low = 1;
    wait_cycles(1500);
    trst_n = 1'b0;
    release_cycle = cycle;
    #45;
    expect_ready_low = 0;
    tap_release_and_idcode("after a TAP reset in mid-BIST");
    wait_init_walk(release_cycle);
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 64'd0, value, capture_cycle, update_cycle);
    if (value[0] !== 1'b0) fail("BIST_CTRL not cleared by the TAP reset");
    bist_expect_not_done("after a TAP reset in mid-BIST");

    // class entries and counters stay, policies were cleared
    read_config(TARGET_CLASS, 12'd1);
    read_config(TARGET_POLICY, 12'd0);

    // the walk copied the egress class table and emptied the queue
    entry_read = offer(config_packet(4'd2, TARGET_CLASS, 12'd0, $urandom));
    for (int entry = 1; entry < CLASS_ENTRIES; entry++) read_config(TARGET_CLASS, 12'(entry));
    read_config(TARGET_PENDING, 12'd0);
    write_config(TARGET_POLICY, CUSTOMER_SHARED, policy_word(16'h0028, 6, 1));
    standard_policies(4);
    wait_cycles(1500);
    traffic(MODE_OFF, 0, 0);
    wait_quiet();
    if (!answer_of.exists(entry_read) || answer_of[entry_read] !== {2'd1, 10'd0, 4'd3, PORT_SHARED})
      fail($sformatf("class entry 0 read %08h after the walk, expected port 80 class 3", answer_of[entry_read]));

    // port 80 hits in class 3 once customer 40 protects classes 3 and 5
    wait_settled();
    class_settled("after the walk that ended BIST", PORT_SHARED, 4'd3, 4'd3);
  endtask

  // release trst_n with tms at 1, so the first TCK edge keeps Test-Logic-Reset, then leave it
  // at the next edge and read IDCODE
  task automatic tap_release_and_idcode(string when);
    logic o;
    @(negedge tck);
    tms = 1'b1;
    tdi = 1'b0;
    #3 trst_n = 1'b1;
    tap_step(1'b0, 1'b0, o);
    tap_read_idcode(when);
  endtask

  // give clk exactly n rising edges, then stop it low again
  task automatic core_edges(int n);
    clock_hold = 0;
    repeat (n) @(posedge clk);
    clock_hold = 1;
    @(negedge clk);
  endtask

  // Run is cleared with clk stopped. Done must be 0 after three core edges (two synchronizer
  // stages and the done register) and is read with clk still stopped, so the check holds for
  // any TCK phase.
  task automatic bist_stop_timed(output int update_cycle);
    bit [63:0] value;
    bit [63:0] status;
    int capture_cycle;
    tap_ir(IR_BIST_CTRL);
    @(posedge clk);
    clock_hold = 1;
    @(negedge clk);
    tap_dr(1, 64'd0, value, capture_cycle, update_cycle);
    if (value[0] !== 1'b1) fail("BIST_CTRL did not capture run = 1");
    core_edges(3);
    tap_ir(IR_BIST_STATUS);
    tap_dr(BIST_STATUS_BITS, 64'd0, status, capture_cycle, update_cycle);
    if (status[0] !== 1'b0) fail("BIST_STATUS done still 1 three core cycles after run was cleared");
    clock_hold = 0;
    update_cycle = cycle;
  endtask

  // scans with no shift cycle, and scans that rest in Pause-IR and Pause-DR halfway
  task automatic tap_pauses();
    logic o;
    bit [3:0] captured;
    bit [31:0] value;

    // instruction register: capture, then straight to update, which loads the captured 0001
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b0, 1'b0, o);

    // data register: capture, then straight to update
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b0, 1'b0, o);

    // IDCODE again, with a pause after two instruction bits
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
    for (int i = 0; i < 4; i++) begin
      if (i == 2) begin
        tap_step(1'b0, 1'b0, o);
        tap_step(1'b0, 1'b0, o);
        tap_step(1'b1, 1'b0, o);
        tap_step(1'b0, 1'b0, o);
      end
      tap_step(i == 1 || i == 3, IR_IDCODE[i], o);
      captured[i] = o;
    end
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b across a pause, expected 0001", captured));

    // IDCODE read with a pause after sixteen bits
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
    for (int i = 0; i < 32; i++) begin
      if (i == 16) begin
        tap_step(1'b0, 1'b0, o);
        tap_step(1'b0, 1'b0, o);
        tap_step(1'b1, 1'b0, o);
        tap_step(1'b0, 1'b0, o);
      end
      tap_step(i == 15 || i == 31, 1'b0, o);
      value[i] = o;
    end
    tap_step(1'b1, 1'b0, o);
    tap_step(1'b0, 1'b0, o);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE %08h across a pause, expected %08h", value, IDCODE_VALUE));
  endtask

  // BIST from the TAP, IDCODE, BYPASS and SCAN_CFG
  task automatic bist();
    bit [63:0] value;
    int capture_cycle;
    int update_cycle;
    int start;
    int cycles;
    tap_ir(IR_IDCODE);
    tap_read_idcode("selected");
    tap_ir(IR_BYPASS);
    tap_dr(9, 64'h0B5, value, capture_cycle, update_cycle);
    if (value[8:0] !== {8'hB5, 1'b0}) fail($sformatf("BYPASS shifted %03h", value[8:0]));
    tap_ir(4'b0110);
    tap_dr(9, 64'h14A, value, capture_cycle, update_cycle);
    if (value[8:0] !== {8'h4A, 1'b0}) fail($sformatf("unused instruction shifted %03h, expected bypass", value[8:0]));
    tap_ir(IR_SCAN_CFG);
    tap_dr(2, 64'd2, value, capture_cycle, update_cycle);
    if (value[1:0] !== 2'b00) fail($sformatf("SCAN_CFG %b after reset", value[1:0]));
    tap_dr(2, 64'd0, value, capture_cycle, update_cycle);
    if (value[1:0] !== 2'b10) fail($sformatf("SCAN_CFG read back %b, expected 10", value[1:0]));
    tap_ir(IR_IDCODE);
    tap_read_idcode("selected again");
    tap_pauses();

    bist_start(start);
    model.init_walk();
    wait_cycles(8);
    expect_ready_low = 1;
    bist_expect_not_done("while BIST runs");
    bist_wait_done(start, BIST_LIMIT_CYCLES, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    wait_cycles(200);
    bist_stop_timed(update_cycle);
    expect_ready_low = 0;
    wait_init_walk(update_cycle);
    bist_expect_not_done("after run was cleared");

    // counters survive BIST, policies and the pending queue do not
    read_counter(0, 0);
    read_counter(0, 1);
    read_config(TARGET_POLICY, 12'd3);
    read_config(TARGET_CLASS, 12'd1);
    read_config(TARGET_PENDING, 12'd0);
    wait_quiet();

    // traffic across the next epoch advances
    standard_policies(4);
    wait_quiet();
    traffic(MODE_RANDOM, 40, 40);
    wait_cycles(1000);
    traffic(MODE_OFF, 0, 0);
    wait_quiet();
  endtask

  // random order on a small key set, with backpressure, reads and odd packets
  task automatic stress();
    bit [191:0] keys[$];
    int b;
    for (int i = 0; i < 40; i++) keys.push_back(random_key());
    keys.push_back(make_key(PORT_NTP, 12'd0));
    b = bucket_of(keys[keys.size() - 1]);
    for (int i = 0; i < 6; i++)
      keys.push_back(key_in_bank(b / (256 * BANKS), (b / 256) % BANKS, b % 256, b % 256,
                                 protected_ports[$urandom_range(1)], 12'($urandom_range(1))));
    set_backpressure(1, 60);
    for (int step = 0; step < 4000; step++) begin
      int pick;
      @(posedge clk);
      if (egress_queue.size() < 4 && $urandom_range(99) < 40) begin
        bit [191:0] k;
        k = keys[$urandom_range(keys.size() - 1)];
        if ($urandom_range(99) < 6) k[175:172] = 4'($urandom_range(1, 15));
        send_egress(k);
      end
      if (ingress_queue.size() < 4 && $urandom_range(99) < 40) begin
        pick = $urandom_range(999);
        if (pick < 860) send_ingress(keys[$urandom_range(keys.size() - 1)]);
        else if (pick < 900) send_ingress(config_packet(4'($urandom_range(4, 15)), 16'($urandom_range(4)), 12'($urandom), $urandom));
        else if (pick < 960) read_config(16'($urandom_range(6)), 12'($urandom_range(3) == 0 ? $urandom_range(20) : 0));
        else if (pick < 980) begin
          int c;
          c = $urandom_range(7);
          read_counter(c, 0);
          read_counter(c, 1);
        end else if (pick < 985) begin
          send_ingress(config_packet(4'd3, 16'd0, 12'(16 + $urandom_range(255)), 0));
        end else if (pick < 990) begin
          write_config(TARGET_PENDING, 12'd0, 32'd3);
        end else if (pick < 994) begin
          // window and action only: never a widening
          int c;
          c = $urandom_range(3);
          write_config(TARGET_POLICY, 12'(c),
                       policy_word(model.policy_egress[c][15:0], $urandom_range(7), $urandom_range(3)));
        end
      end
      if (step % 2000 == 1999) begin
        set_backpressure(0, 0);
        wait_cycles(200);
        set_backpressure(1, 60);
      end
    end
    set_backpressure(0, 100);
    wait_quiet();
  endtask


  // one counter, low half then high half, read once the port is quiet
  task automatic counter_value(int counter, output longint value);
    int first;
    wait_quiet();
    wait_cycles(40);
    first = counter_log.size();
    read_counter(counter, 0);
    read_counter(counter, 1);
    wait_quiet();
    value = 0;
    if (counter_log.size() != first + 2) fail($sformatf("counter %0d read gave %0d answers", counter, counter_log.size() - first));
    else value = {counter_log[first + 1][15:0], counter_log[first][15:0]};
  endtask

  function automatic bit bucket_empty(int b);
    if (model.loose[b]) return 0;
    for (int w = 0; w < 4; w++) if (model.rows[b][w].valid) return 0;
    return 1;
  endfunction

  // Address deltas that leave bucket hash bits [17:0] unchanged, found by elimination over
  // the address bits, because the hash is linear: a key xored with one stays in its bucket.
  bit [127:0] bucket_deltas[$];

  function automatic void find_bucket_deltas();
    bit [17:0]  pivot_value[18];
    bit [127:0] pivot_mask[18];
    bit         pivot_used[18];
    bit [31:0]  zero_hash;
    zero_hash = crc32(192'd0, 32'h04C1_1DB7);
    foreach (pivot_used[p]) pivot_used[p] = 0;
    for (int j = 0; j < 128; j++) begin
      bit [191:0] unit;
      bit [17:0]  v;
      bit [127:0] m;
      bit         placed;
      unit = '0;
      unit[j] = 1'b1;
      v = 18'(crc32(unit, 32'h04C1_1DB7) ^ zero_hash);
      m = '0;
      m[j] = 1'b1;
      placed = 0;
      for (int p = 17; p >= 0 && !placed; p--) begin
        if (v[p]) begin
          if (pivot_used[p]) begin
            v ^= pivot_value[p];
            m ^= pivot_mask[p];
          end else begin
            pivot_used[p] = 1;
            pivot_value[p] = v;
            pivot_mask[p] = m;
            placed = 1;
          end
        end
      end
      if (!placed) bucket_deltas.push_back(m);
    end
  endfunction

  // the n-th other key of the bucket of k, same port and customer
  function automatic bit [191:0] bucket_mate(bit [191:0] k, int n);
    bit [191:0] mate;
    if (bucket_deltas.size() == 0) find_bucket_deltas();
    mate = k ^ {64'd0, bucket_deltas[n]};
    if (bucket_of(mate) != bucket_of(k) || fingerprint_of(mate) == fingerprint_of(k))
      fail($sformatf("bucket mate %0d of a key is not in its bucket", n));
    return mate;
  endfunction

  function automatic bit [191:0] key_in_bucket(int b, bit [15:0] port, bit [11:0] customer);
    return key_in_bank(b / (256 * BANKS), (b / 256) % BANKS, b % 256, b % 256, port, customer);
  endfunction

  function automatic bit [191:0] key_in_empty_bucket(bit [15:0] port, bit [11:0] customer);
    forever begin
      bit [191:0] k;
      k = make_key(port, customer);
      if (bucket_empty(bucket_of(k))) return k;
    end
  endfunction

  // exact replacement count: in every bank, six keys into one empty bucket, two of them
  // again, and one key into another empty bucket, which replaces nothing
  task automatic replacement_count();
    bit [191:0] keys[$];
    longint count_before;
    longint count_after;
    int events;
    int expected_count;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        bit [191:0] k;
        do k = key_in_bank(s, b, 0, 255, PORT_DNS, 12'(b % 2)); while (!bucket_empty(bucket_of(k)));
        keys.push_back(k);
        for (int i = 0; i < 5; i++) keys.push_back(bucket_mate(k, i));
        keys.push_back(keys[keys.size() - 1]);
        keys.push_back(keys[keys.size() - 3]);
        do k = key_in_bank(s, b, 0, 255, PORT_NTP, 12'(1 - b % 2)); while (!bucket_empty(bucket_of(k)));
        keys.push_back(k);
      end
    end
    counter_value(6, count_before);

    // well clear of an advance, so every way's age is known
    wait_after_advance(100);
    events = model.replacements.size();
    foreach (keys[i]) send_egress(keys[i]);
    counter_value(6, count_after);

    // the oldest way, lowest of equals, is replaced, so the count follows the epochs seen
    expected_count = 0;
    for (int i = events; i < model.replacements.size(); i++) begin
      if (!model.replacements[i].sure) fail("replacement in a directed bucket not exactly known");
      expected_count++;
    end
    if (expected_count < 80) fail($sformatf("only %0d replacements expected of six keys in one bucket of each bank", expected_count));
    if (count_after - count_before != expected_count)
      fail($sformatf("counter 6 rose by %0d, expected %0d replacements", count_after - count_before, expected_count));
  endtask

  // exact ECC count: every policy read of a word with one or two flipped bits counts once,
  // in either pipe
  task automatic ecc_count();
    longint count_before;
    longint count_after;
    counter_value(7, count_before);
    write_config(TARGET_POLICY, 12'd777, policy_word(16'h0000, 2, 1, 11'h3C3), 32'h0001_0000, 7'd0);
    write_config(TARGET_POLICY, 12'd778, policy_word(16'h0000, 5, 2, 11'h0AA), 32'h0000_0000, 7'h41);
    wait_quiet();
    for (int i = 0; i < 5; i++) begin
      send_egress(make_key(PORT_DNS, 12'd777));
      wait_cycles(2);
    end
    for (int i = 0; i < 3; i++) send_ingress(make_key(PORT_DNS, 12'd777));
    for (int i = 0; i < 2; i++) send_egress(make_key(PORT_NTP, 12'd778));
    for (int i = 0; i < 4; i++) send_ingress(make_key(PORT_NTP, 12'd778));
    counter_value(7, count_after);
    if (count_after - count_before != 14) fail($sformatf("counter 7 rose by %0d, expected 14 flipped policy reads", count_after - count_before));
  endtask

  // Verdicts held back. ing_ready falls two cycles after the reorder buffer holds more than 60
  // of its 64 slots, so 64 packets wait there and 2 in the verdict port. Once vrd_ready rises
  // every verdict leaves in packet order.
  task automatic reorder_fill();
    int first;
    int accepted;
    int taken;
    bit ready_rose;
    wait_quiet();
    set_backpressure(0, 0);
    first = ingress_accepted;
    taken = verdicts_taken;
    for (int i = 0; i < 80; i++) send_ingress(make_key(random_port(0), 12'(200 + i % 4)));
    ready_rose = 0;
    accepted = 0;
    for (int quiet = 0; quiet < 20 && cycle < cycle_limit; quiet++) begin
      @(posedge clk);
      if (ingress_accepted - first != accepted) quiet = 0;
      accepted = ingress_accepted - first;
    end
    repeat (100) begin
      @(posedge clk);
      if (ing_ready !== 1'b0) ready_rose = 1;
    end
    accepted = ingress_accepted - first;
    $display("reorder buffer: %0d packets accepted with vrd_ready held at 0", accepted);
    if (ready_rose) fail("ing_ready rose with the reorder buffer full and vrd_ready held at 0");
    if (accepted != 66)
      fail($sformatf("%0d packets accepted with vrd_ready held at 0, expected 66", accepted));
    if (verdicts_taken != taken) fail("verdict taken while vrd_ready was held at 0");
    set_backpressure(0, 100);
    wait_quiet();
    if (verdicts_taken - taken != 80)
      fail($sformatf("%0d verdicts after vrd_ready rose, expected 80", verdicts_taken - taken));
  endtask

  // results of many banks of one shard at once, so results wait in the shard's output
  // buffers: lookups that hit and miss alternate, with inserts to the same shard beside them
  task automatic shard_contention();
    for (int shard = 0; shard < 4; shard++) begin
      bit [191:0] recorded[$];
      int hits;
      int misses;
      for (int i = 0; i < 100; i++)
        recorded.push_back(key_in_bank(shard, i % BANKS, 0, 255, (i % 3) ? PORT_DNS : PORT_NTP, 12'(i % 2)));
      foreach (recorded[i]) send_egress(recorded[i]);
      wait_quiet();
      hits = model.observed[2];
      misses = model.observed[3];
      for (int i = 0; i < 200; i++) begin
        send_egress(key_in_bank(shard, (i * 3) % BANKS, 0, 255, PORT_DNS, 12'(i % 2)));
        if (i % 2 == 0) send_ingress(recorded[i / 2]);
        else send_ingress(key_in_bank(shard, (i * 7) % BANKS, 0, 255, PORT_NTP, 12'(i % 2)));
      end
      wait_quiet();
      if (model.observed[2] - hits != 100 || model.observed[3] - misses != 100)
        fail($sformatf("shard %0d burst gave %0d hits and %0d misses, expected 100 and 100",
                       shard, model.observed[2] - hits, model.observed[3] - misses));
    end
  endtask

  // Three banks of one shard take every insert and lookup, which is more than their slots
  // serve, so lookups wait behind inserts and then leave together. Results of the three banks
  // meet in the shard's output, where each waits in its bank's buffer, and a bank must stop
  // issuing while four of its results are outstanding.
  task automatic result_pileup();
    for (int round = 0; round < 8; round++) begin
      bit [191:0] recorded[$];
      int shard;
      int first;
      int hits;
      shard = round % 4;
      first = (round * 7) % BANKS;
      for (int i = 0; i < 18; i++)
        recorded.push_back(key_in_bank(shard, (first + i % 3) % BANKS, 0, 255, PORT_DNS, 12'(i % 2)));
      foreach (recorded[i]) send_egress(recorded[i]);
      wait_quiet();
      hits = model.observed[2];
      backlog_limit = 1000;
      for (int i = 0; i < 36; i++) begin
        send_egress(key_in_bank(shard, (first + i % 3) % BANKS, 0, 255, PORT_NTP, 12'(i % 2)));
        if (i % 2 == 0) send_ingress(recorded[i / 2]);
        else send_ingress(key_in_bank(shard, (first + (i / 2) % 3) % BANKS, 0, 255, PORT_NTP, 12'(i % 2)));
      end
      wait_quiet();
      backlog_limit = 8;
      if (model.observed[2] - hits != 18)
        fail($sformatf("shard %0d, three banks from bank %0d: %0d of 18 recorded keys hit after the pile-up",
                       shard, first, model.observed[2] - hits));
    end
  endtask

  // every bank flooded in turn by both pipes until its credits run out, then every
  // insert looked up
  task automatic bank_floods();
    bit [191:0] keys[$];
    int hits;
    for (int shard = 0; shard < 4; shard++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int i = 0; i < 14; i++) begin
          bit [191:0] k;
          k = key_in_bank(shard, bank, 0, 255, (i % 2) ? PORT_DNS : PORT_NTP, 12'(i % 2));
          send_egress(k);
          keys.push_back(k);
          send_ingress(key_in_bank(shard, bank, 0, 255, PORT_DNS, 12'(i % 2)));
        end
      end
    end
    wait_quiet();
    hits = model.observed[2];
    foreach (keys[i]) send_ingress(keys[i]);
    wait_quiet();
    if (model.observed[2] - hits != keys.size())
      fail($sformatf("%0d of %0d flooded inserts hit", model.observed[2] - hits, keys.size()));
  endtask

  // Each chain is traced from its scan_out pin back to the scan_in pin that drives it:
  // after a flush with zeros every input sends a one and then the seven bits of its own
  // index. The first change at an output marks the one, so the check holds for any chain
  // length and any number of inversions along the chain.
  task automatic trace_chains(int outputs, int flush, string configuration);
    logic [79:0] reference;
    int delay[80];
    int source[80];
    bit done[80];
    int remaining;
    int longest;
    @(negedge clk);
    scan_in = '0;
    scan_en = 1'b1;
    repeat (flush) @(negedge clk);
    reference = scan_out;
    if ($isunknown(reference)) fail($sformatf("%s chains: scan_out unknown after the flush", configuration));

    for (int k = 0; k < outputs; k++) begin
      delay[k] = -1;
      source[k] = 0;
      done[k] = 0;
    end
    remaining = outputs;
    longest = 0;

    // step n is driven for one cycle from the negedge of iteration n; it leaves a chain of
    // delay d in the sample of iteration n + d
    for (int n = 0; remaining > 0 && n <= flush + 16; n++) begin
      for (int k = 0; k < 80; k++) scan_in[k] = (n == 0) ? 1'b1 : (n <= 7) ? 1'(k >> (n - 1)) : 1'b0;
      @(negedge clk);
      for (int k = 0; k < outputs; k++) begin
        if (done[k]) continue;
        if (delay[k] < 0) begin
          if (scan_out[k] !== reference[k]) delay[k] = n;
        end else if (n - delay[k] <= 7) begin
          if (scan_out[k] !== reference[k]) source[k] |= 1 << (n - delay[k] - 1);
        end else begin
          if (scan_out[k] !== reference[k]) fail($sformatf("%s chains: scan_out[%0d] changed again after the index", configuration, k));
          done[k] = 1;
          remaining--;
          if (delay[k] > longest) longest = delay[k];
        end
      end
    end

    for (int k = 0; k < outputs; k++) begin
      if (delay[k] < 0) fail($sformatf("%s chains: scan_out[%0d] never followed an input within %0d cycles", configuration, k, flush));
      else if (source[k] != k) fail($sformatf("%s chains: scan_out[%0d] is driven by scan_in[%0d]", configuration, k, source[k]));
    end
    $display("%s chains: %0d outputs traced, longest delay %0d cycles", configuration, outputs, longest + 1);

    // chain lengths of one level within 3%, for the top chains, the shard chains and the
    // joined serial chains
    for (int group = 0; group < 2; group++) begin
      int first;
      int last;
      int shortest;
      int most;
      first = (group == 0) ? 0 : 16;
      last = (group == 0) ? ((outputs < 16) ? outputs - 1 : 15) : outputs - 1;
      if (first > last) continue;
      shortest = delay[first];
      most = delay[first];
      for (int k = first; k <= last; k++) begin
        if (delay[k] < shortest) shortest = delay[k];
        if (delay[k] > most) most = delay[k];
      end
      if ((most - shortest) * 100 > 3 * (most + 1))
        fail($sformatf("%s chains %0d to %0d: delays %0d to %0d cycles, more than 3%% apart",
                       configuration, first, last, shortest + 1, most + 1));
    end
    scan_en = 1'b0;
  endtask

  task automatic select_scan(bit [1:0] configuration);
    bit [63:0] value;
    int capture_cycle;
    int update_cycle;
    tap_ir(IR_SCAN_CFG);
    tap_dr(2, 64'(configuration), value, capture_cycle, update_cycle);
    tap_dr(2, 64'(configuration), value, capture_cycle, update_cycle);
    if (value[1:0] !== configuration) fail($sformatf("SCAN_CFG read back %b, expected %b", value[1:0], configuration));
  endtask

  // Scan shift for the power of shift mode: every chain takes a pattern that changes in every
  // cycle, so every scan cell and lockup latch switches in every cycle once the chains are full.
  // The activity window lies between the two figures.
  task automatic test_shift();
    bit [63:0] value;
    int capture_cycle;
    int update_cycle;
    int steady;
    int start;
    logic [79:0] previous;
    cycle_limit = 40000;

    set_backpressure(0, 0);
    scan_active = 1;
    select_scan(2'b01);
    @(negedge clk);
    scan_en = 1'b1;

    // fill until every output has alternated for 32 cycles
    steady = 0;
    start = cycle;
    previous = scan_out;
    while (steady < 32) begin
      scan_in = ~scan_in;
      @(negedge clk);
      if (!$isunknown(scan_out) && scan_out === ~previous) steady++;
      else steady = 0;
      previous = scan_out;
      if (cycle - start > 8000) begin
        fail("shift chains: scan_out did not alternate on every output within 8000 cycles");
        finish_run();
      end
    end
    $display("shift chains: every output alternates after %0d cycles", cycle - start);

    $display("FIGURE shift_from_ns %0.3f", $realtime);
    repeat (SHIFT_POWER_CYCLES) begin
      scan_in = ~scan_in;
      @(negedge clk);
      if (scan_out !== ~previous) fail("shift chains: an output missed a toggle in the window");
      previous = scan_out;
    end
    $display("FIGURE shift_to_ns %0.3f", $realtime);
    scan_en = 1'b0;

    // leave test mode by a TAP reset, then reset the core
    trst_n = 1'b0;
    #55;
    tap_release_and_idcode("after shift");
    tap_ir(IR_SCAN_CFG);
    tap_dr(2, 64'd0, value, capture_cycle, update_cycle);
    if (value[1:0] !== 2'b00) fail($sformatf("SCAN_CFG %b after a TAP reset, expected 00", value[1:0]));
    core_reset_pulse(40);
    wait_cycles(4);
    scan_active = 0;
    set_backpressure(0, 100);
    wait_ready(INIT_WALK_CYCLES + 6000);
  endtask

  // scan chains in both configurations, then a TAP reset, a core reset and traffic
  task automatic test_scan();
    bit [63:0] value;
    int capture_cycle;
    int update_cycle;
    cycle_limit = 40000;

    // chain contents replace the core state, so the port checks rest until a core reset
    set_backpressure(0, 0);
    scan_active = 1;
    select_scan(2'b01);
    trace_chains(80, 1500, "parallel");
    select_scan(2'b11);
    trace_chains(16, 4000, "serial");

    // leave test mode by a TAP reset
    trst_n = 1'b0;
    #55;
    tap_release_and_idcode("after scan");
    tap_ir(IR_SCAN_CFG);
    tap_dr(2, 64'd0, value, capture_cycle, update_cycle);
    if (value[1:0] !== 2'b00) fail($sformatf("SCAN_CFG %b after a TAP reset, expected 00", value[1:0]));

    core_reset_pulse(40);
    wait_cycles(4);
    scan_active = 0;
    set_backpressure(0, 100);
    wait_ready(INIT_WALK_CYCLES + 6000);
    setup_protection(4);
    traffic(MODE_RANDOM, 60, 60);
    wait_cycles(1000);
  endtask

  // Monitor mode. Customers 0 to 2 protect class 1 and miss with monitor_action; customer 3
  // has action 1 and protects nothing. A block is a run of packets offered in consecutive
  // slots of the ingress queue; each item is checked against the mode value in force when
  // it was accepted, beside the model.
  localparam int ITEM_MISS0 = 0;
  localparam int ITEM_MISS1 = 1;
  localparam int ITEM_MISS2 = 2;
  localparam int ITEM_MISS3 = 3;
  localparam int ITEM_HIT = 4;
  localparam int ITEM_BYPASS = 5;
  localparam int ITEM_TOGGLE = 6;
  localparam int ITEM_SAME = 7;
  localparam int ITEM_READ = 8;
  localparam int ITEM_BAD_WRITE = 9;
  localparam int ITEM_BAD_READ = 10;
  localparam int ITEM_OTHER_WRITE = 11;
  localparam int ITEM_OTHER_READ = 12;
  localparam int ITEM_COUNTERS = 13;

  bit [1:0]   monitor_action[4];
  bit         monitor_now;
  bit [191:0] monitor_hits[$];
  int         monitor_writes;
  int         monitor_next_to_key;
  int         monitor_adjacent;
  int         monitor_gap_least;
  int         monitor_gap_most;
  int         monitor_wrong_indexes[2];
  int         monitor_wrong_targets[2];
  int         monitor_base_latency;

  int         block_items[$];
  bit [15:0]  block_handles[$];
  bit         block_values[$];
  bit [15:0]  block_last;

  function automatic bit [15:0] offer(bit [191:0] k);
    bit [15:0] handle;
    handle = next_handle;
    accepted_at.delete(handle);
    answered_at.delete(handle);
    answer_of.delete(handle);
    send_ingress(k);
    return handle;
  endfunction

  function automatic bit [191:0] mode_write(bit [11:0] index, bit value);
    bit [30:0] rest;
    rest = $urandom_range(1) ? 31'h7FFF_FFFF : 31'($urandom);
    return config_packet(4'd1, TARGET_MODE, index, {rest, value}, $urandom, 7'($urandom));
  endfunction

  function automatic bit [191:0] mode_read(bit [11:0] index);
    return config_packet(4'd2, TARGET_MODE, index, $urandom);
  endfunction

  // index 0x010 and 0x001 first, then other wrong ones, for reads and writes alike
  function automatic bit [11:0] bad_index(bit write);
    monitor_wrong_indexes[write]++;
    case (monitor_wrong_indexes[write] % 4)
      1: return 12'h010;
      2: return 12'h001;
      3: return 12'h800;
      default: return 12'($urandom_range(1, 4095));
    endcase
  endfunction

  function automatic bit [15:0] other_target(bit write);
    monitor_wrong_targets[write]++;
    case (monitor_wrong_targets[write] % 4)
      1: return 16'd6;
      2: return 16'h0105;
      3: return 16'h8005;
      default: return 16'($urandom_range(6, 65535));
    endcase
  endfunction

  function automatic bit [191:0] monitor_miss_key(int action);
    for (int c = 0; c < 3; c++) if (monitor_action[c] == 2'(action)) return make_key(PORT_DNS, 12'(c));
    fail($sformatf("no customer misses with action %0d", action));
    return make_key(PORT_DNS, 12'd0);
  endfunction

  function automatic void offer_block(int items[$]);
    bit plan;
    plan = monitor_now;
    block_items = items;
    block_handles.delete();
    block_values.delete();
    foreach (items[i]) begin
      bit [191:0] k;
      bit value;
      value = plan;
      case (items[i])
        ITEM_MISS0, ITEM_MISS1, ITEM_MISS2, ITEM_MISS3: k = monitor_miss_key(items[i]);
        ITEM_HIT: k = monitor_hits[$urandom_range(monitor_hits.size() - 1)];
        ITEM_BYPASS: k = $urandom_range(1) ? make_key(PORT_DNS, 12'd3) : make_key(random_port(0), 12'($urandom_range(3)));
        ITEM_TOGGLE, ITEM_SAME: begin
          value = (items[i] == ITEM_TOGGLE) ? !plan : plan;
          plan = value;
          k = mode_write(12'd0, value);
        end
        ITEM_READ: k = mode_read(12'd0);
        ITEM_BAD_WRITE: k = mode_write(bad_index(1), !plan);
        ITEM_BAD_READ: k = mode_read(bad_index(0));
        ITEM_OTHER_WRITE: k = config_packet(4'd1, other_target(1), 12'd0, {31'($urandom), !plan});
        ITEM_OTHER_READ: k = config_packet(4'd2, other_target(0), 12'd0, $urandom);
        default: k = config_packet(4'd3, 16'd0, 12'h008, $urandom);
      endcase
      block_handles.push_back(offer(k));
      block_values.push_back(value);

      // counters 4 and 5, each low half then high half
      if (items[i] == ITEM_COUNTERS) begin
        void'(offer(config_packet(4'd3, 16'd0, 12'h009, $urandom)));
        void'(offer(config_packet(4'd3, 16'd0, 12'h00A, $urandom)));
        void'(offer(config_packet(4'd3, 16'd0, 12'h00B, $urandom)));
      end
    end
    block_last = next_handle - 16'd1;
  endfunction

  task automatic wait_answered(bit [15:0] handle, int limit);
    int start;
    start = cycle;
    while (!answered_at.exists(handle)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("packet %h not answered within %0d cycles", handle, limit));
        finish_run();
      end
    end
  endtask

  function automatic void expect_miss(bit [15:0] handle, bit [1:0] action, string what);
    bit [31:0] word;
    word = answer_of[handle];
    if (word[31:30] != 2'd0 || word[23:22] != 2'b10 || word[17:16] != action)
      fail($sformatf("%s: verdict %08h, expected a miss with action %0d", what, word, action));
  endfunction

  // Items are checked in packet order against the setting of the last mode write before
  // them. A write must hold off the next packet for at least one cycle, and in a quiet
  // port for at most 16.
  task automatic check_block(string what, bit quiet);
    bit setting;
    wait_answered(block_last, 4000);
    setting = monitor_now;
    foreach (block_items[i]) begin
      bit [15:0] handle;
      bit [31:0] word;
      string item;
      handle = block_handles[i];
      item = $sformatf("%s, item %0d", what, i);
      if (!answer_of.exists(handle)) begin
        fail($sformatf("%s: no answer", item));
        continue;
      end
      word = answer_of[handle];
      case (block_items[i])
        ITEM_MISS0, ITEM_MISS2, ITEM_MISS3: expect_miss(handle, 2'(block_items[i]), item);
        ITEM_MISS1: expect_miss(handle, setting ? 2'd3 : 2'd1, item);
        ITEM_BYPASS: begin
          if (word[31:30] != 2'd0 || word[23] || word[17:16] != 2'd0)
            fail($sformatf("%s: verdict %08h, expected a bypass", item, word));
        end
        ITEM_TOGGLE, ITEM_SAME: begin
          bit [15:0] next;
          next = handle + 16'd1;
          if (word != 32'h4000_0000) fail($sformatf("%s: mode write answered %08h", item, word));
          setting = block_values[i];
          monitor_writes++;
          if (i > 0) begin
            monitor_next_to_key++;
            if (accepted_at[handle] - accepted_at[handle - 16'd1] == 1) monitor_adjacent++;
          end
          if (i + 1 < block_items.size()) begin
            if (accepted_at[next] - accepted_at[handle] < monitor_gap_least) monitor_gap_least = accepted_at[next] - accepted_at[handle];
            if (accepted_at[next] - accepted_at[handle] > monitor_gap_most) monitor_gap_most = accepted_at[next] - accepted_at[handle];
            if (accepted_at[next] - accepted_at[handle] < 2)
              fail($sformatf("%s: packet accepted in the cycle after a mode write", item));
            if (quiet && accepted_at[next] - accepted_at[handle] > 17)
              fail($sformatf("%s: ing_ready low for %0d cycles after a mode write", item,
                             accepted_at[next] - accepted_at[handle] - 1));
          end
        end
        ITEM_READ: begin
          if (word != {2'd1, 29'd0, setting})
            fail($sformatf("%s: mode read answered %08h, expected monitor %0d", item, word, setting));
        end
        ITEM_BAD_WRITE, ITEM_BAD_READ, ITEM_OTHER_WRITE, ITEM_OTHER_READ: begin
          if (word[31:30] != 2'd3) fail($sformatf("%s: answered %08h, expected error", item, word));
        end
        default: ;
      endcase
    end
    monitor_now = setting;
  endtask

  task automatic run_block(int items[$], string what, bit quiet);
    offer_block(items);
    check_block(what, quiet);
  endtask

  // monitor mode, from the mode register to the verdicts and counters
  task automatic test_monitor();
    int items[$];
    cycle_limit = 110000;
    monitor_now = 0;
    monitor_writes = 0;
    monitor_next_to_key = 0;
    monitor_adjacent = 0;
    monitor_gap_least = 1000;
    monitor_gap_most = 0;
    monitor_wrong_indexes = '{0, 0};
    monitor_wrong_targets = '{0, 0};
    customer_count = 4;
    protected_ports = '{PORT_DNS};
    monitor_action = '{2'd1, 2'd3, 2'd2, 2'd1};

    monitor_registers();
    monitor_tap_reset();
    monitor_bist();
    monitor_core_resets();

    // one class entry and three widened customers fill the pending queue
    write_config(TARGET_EPOCH, 12'd0, 32'd4096);
    write_config(TARGET_SWEEP, 12'd0, 32'd0);
    write_class(0, PORT_DNS, 4'd1);
    for (int c = 0; c < 4; c++)
      write_config(TARGET_POLICY, 12'(c), policy_word((c < 3) ? 16'h0002 : 16'h0000, 6, monitor_action[c], 11'($urandom)));
    wait_quiet();
    wait_settled();
    for (int i = 0; i < 24; i++) monitor_hits.push_back(make_key(PORT_DNS, 12'(i % 3)));
    refresh_hits();

    // the core reset cleared monitor, and no mode write came since
    items = '{ITEM_MISS1, ITEM_READ, ITEM_MISS1, ITEM_HIT, ITEM_BYPASS, ITEM_MISS3, ITEM_MISS2};
    run_block(items, "first keys after the core resets", 1);

    monitor_latency();
    monitor_egress();
    monitor_counters();
    monitor_traffic();
    monitor_bank();
    monitor_ecc();

    // every counter once the port is quiet
    traffic(MODE_OFF, 0, 0);
    wait_quiet();
    wait_cycles(40);
    for (int c = 0; c < 8; c++) begin
      read_counter(c, 0);
      read_counter(c, 1);
    end
    wait_quiet();
    $display("monitor: %0d mode writes, %0d of %0d accepted in the cycle after the packet before them",
             monitor_writes, monitor_adjacent, monitor_next_to_key);
    $display("monitor: the packet after a mode write was accepted %0d to %0d cycles after it", monitor_gap_least, monitor_gap_most);
    if (monitor_adjacent * 2 < monitor_next_to_key)
      fail("fewer than half the mode writes met a packet in the cycle before them");
  endtask

  // the keys of hit items are recorded again, so they stay within their window of six epochs
  task automatic refresh_hits();
    wait_quiet();
    foreach (monitor_hits[i]) send_egress(monitor_hits[i]);
    wait_quiet();
  endtask

  // reads, writes with the other data bits set, back-to-back writes and wrong index or target
  task automatic monitor_registers();
    int items[$];
    items = '{ITEM_READ, ITEM_TOGGLE, ITEM_READ, ITEM_SAME, ITEM_READ, ITEM_TOGGLE, ITEM_READ, ITEM_SAME, ITEM_READ};
    run_block(items, "mode register", 1);
    items = '{ITEM_TOGGLE, ITEM_TOGGLE, ITEM_READ, ITEM_TOGGLE, ITEM_SAME, ITEM_TOGGLE, ITEM_TOGGLE, ITEM_TOGGLE, ITEM_READ};
    run_block(items, "back-to-back mode writes", 1);
    items = '{ITEM_BAD_WRITE, ITEM_READ, ITEM_BAD_WRITE, ITEM_READ, ITEM_BAD_READ, ITEM_BAD_READ, ITEM_TOGGLE,
              ITEM_BAD_WRITE, ITEM_READ, ITEM_BAD_WRITE, ITEM_BAD_READ, ITEM_BAD_READ, ITEM_READ};
    run_block(items, "mode register index errors", 1);
    items = '{ITEM_OTHER_WRITE, ITEM_READ, ITEM_OTHER_READ, ITEM_OTHER_WRITE, ITEM_OTHER_READ, ITEM_TOGGLE,
              ITEM_OTHER_WRITE, ITEM_READ, ITEM_OTHER_READ, ITEM_OTHER_WRITE, ITEM_OTHER_READ, ITEM_READ};
    run_block(items, "targets above 5", 1);
  endtask

  // a TAP reset leaves the mode register as it is
  task automatic monitor_tap_reset();
    int items[$];
    items = '{ITEM_TOGGLE, ITEM_READ};
    if (!monitor_now) run_block(items, "before the TAP reset", 1);
    trst_n = 1'b0;
    #55;
    tap_release_and_idcode("after a TAP reset with monitor set");
    items = '{ITEM_READ};
    run_block(items, "after the TAP reset", 1);
  endtask

  // BIST and the init walk after it leave the mode register as it is
  task automatic monitor_bist();
    int items[$];
    int start;
    int update_cycle;
    int cycles;
    items = '{ITEM_TOGGLE, ITEM_READ};
    if (!monitor_now) run_block(items, "before BIST", 1);
    wait_quiet();
    bist_start(start);
    model.init_walk();
    wait_cycles(8);
    expect_ready_low = 1;
    bist_wait_done(start, BIST_LIMIT_CYCLES, cycles);
    bist_stop(update_cycle);
    expect_ready_low = 0;
    wait_init_walk(update_cycle);
    items = '{ITEM_READ};
    run_block(items, "after BIST and the init walk", 1);
  endtask

  // Two core resets with monitor set. The first comes in mid-traffic, with packets offered
  // from the first cycle after it ends. It also measures how many packets the port still takes
  // after rst_n falls, so that in the second a mode write of 1 is the last packet accepted.
  task automatic monitor_core_resets();
    int items[$];
    bit [15:0] probe[$];
    bit [15:0] write_handle;
    bit [15:0] read_handle;
    int fall;
    int late;

    items = '{ITEM_TOGGLE, ITEM_READ};
    if (!monitor_now) run_block(items, "before the core reset", 1);
    traffic(MODE_RANDOM, 60, 60);
    wait_cycles(300);
    ingress_pct = 0;
    while (ingress_queue.size() > 0) @(posedge clk);
    @(posedge clk);
    #(period_ns / 4.0);
    for (int i = 0; i < 8; i++) probe.push_back(offer(make_key(PORT_DNS, 12'd0)));
    while (!accepted_at.exists(probe[0])) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    fall = cycle;
    rst_n = 1'b0;
    traffic(MODE_OFF, 0, 0);
    read_handle = offer(mode_read(12'd0));
    wait_cycles(40);
    late = 0;
    for (int i = 1; i < probe.size(); i++) begin
      if (accepted_at.exists(probe[i])) begin
        if (accepted_at[probe[i]] != fall + i) fail("packets after rst_n fell were not taken in consecutive cycles");
        late = i;
      end
    end
    $display("monitor: the port took %0d packets after rst_n fell", late);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(posedge clk);
    if (ing_valid !== 1'b1) fail("no packet offered in the first cycle after the core reset ended");
    wait_answered(read_handle, INIT_WALK_CYCLES + 6000);
    for (int i = 0; i <= late; i++)
      if (answer_of.exists(probe[i])) fail("a packet accepted before the core reset was answered");
    if (answer_of[read_handle] != 32'h4000_0000)
      fail($sformatf("mode read after the core reset answered %08h, expected 40000000", answer_of[read_handle]));
    monitor_now = 0;

    // a write of 1 accepted in the last ready cycle before the reset, and a read behind it
    wait_quiet();
    @(posedge clk);
    #(period_ns / 4.0);
    if (late == 0) begin
      write_handle = offer(mode_write(12'd0, 1'b1));
      read_handle = offer(mode_read(12'd0));
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
      repeat (late - 1) begin
        @(posedge clk);
        #(period_ns / 4.0);
      end
      write_handle = offer(mode_write(12'd0, 1'b1));
      read_handle = offer(mode_read(12'd0));
    end
    wait_cycles(40);
    if (!accepted_at.exists(write_handle) || accepted_at.exists(read_handle))
      fail("the mode write was not the last packet accepted before the core reset");
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_answered(read_handle, INIT_WALK_CYCLES + 6000);
    if (answer_of.exists(write_handle)) fail("a mode write accepted before the core reset was answered");
    if (answer_of[read_handle] != 32'h4000_0000)
      fail($sformatf("mode read after a write in the last cycle before the core reset answered %08h, expected 40000000",
                     answer_of[read_handle]));
    wait_quiet();
  endtask

  // verdict latency of the same keys with monitor clear and set
  task automatic monitor_latency();
    bit [191:0] keys[$];
    int latency[2][$];
    int items[$];
    keys = '{monitor_miss_key(1), monitor_miss_key(3), monitor_miss_key(2), monitor_hits[0], make_key(random_port(0), 12'd0)};
    wait_quiet();
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        items = '{ITEM_TOGGLE};
        run_block(items, "latency", 1);
        wait_quiet();
      end

      // away from an advance, so no walk of the sweep shares the banks
      while (model.advances_possible(cycle + 400) != model.advances_sure(cycle - 1200)) @(posedge clk);
      foreach (keys[i]) begin
        bit [15:0] handle;
        handle = offer(keys[i]);
        wait_answered(handle, 100);
        latency[round].push_back(answered_at[handle] - accepted_at[handle]);
        if (i == 0) expect_miss(handle, monitor_now ? 2'd3 : 2'd1, "latency drop miss");
        wait_quiet();
      end
    end
    foreach (keys[i]) begin
      if (latency[0][i] != latency[1][i] || latency[0][i] > 16)
        fail($sformatf("latency of key %0d: %0d cycles with monitor %0d, %0d with monitor %0d",
                       i, latency[0][i], !monitor_now, latency[1][i], monitor_now));
    end
    $display("monitor: verdict latency %0d (drop miss), %0d, %0d (misses), %0d (hit), %0d (bypass) cycles with either setting",
             latency[0][0], latency[0][1], latency[0][2], latency[0][3], latency[0][4]);
    monitor_base_latency = latency[0][0];
  endtask

  // A mode write among egress keys to every bank in turn leaves egr_ready high, and every
  // key is recorded.
  task automatic monitor_egress();
    bit [191:0] keys[$];
    int items[$];
    int first;
    int low;
    int hits;
    bit offered;
    for (int i = 0; i < 48; i++) keys.push_back(key_in_bank(i % 4, (i / 4) % BANKS, 0, 255, PORT_DNS, 12'(i % 3)));
    wait_quiet();
    first = egress_accepted;
    foreach (keys[i]) send_egress(keys[i]);
    items = '{ITEM_MISS1, ITEM_TOGGLE, ITEM_MISS1};
    low = 0;
    offered = 0;
    while (egress_queue.size() > 0) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (egr_ready !== 1'b1) low++;
      if (!offered && egress_accepted - first >= 16) begin
        offer_block(items);
        offered = 1;
      end
    end
    check_block("mode write among egress keys", 1);
    if (low > 0) fail($sformatf("egr_ready low in %0d cycles around a mode write", low));
    wait_quiet();
    hits = model.observed[2];
    foreach (keys[i]) send_ingress(keys[i]);
    wait_quiet();
    if (model.observed[2] - hits != keys.size())
      fail($sformatf("%0d of %0d keys recorded around a mode write hit", model.observed[2] - hits, keys.size()));
  endtask

  // counter 4 counts drop verdicts and counter 5 pass-and-mark verdicts, as they leave
  task automatic monitor_counters();
    int items[$];
    longint start_count[6];
    longint end_count[6];
    refresh_hits();
    for (int round = 0; round < 2; round++) begin
      int drops;
      int marks;
      counter_value(4, start_count[4]);
      counter_value(5, start_count[5]);
      items = '{ITEM_MISS1, ITEM_MISS3, ITEM_MISS1, ITEM_HIT, ITEM_MISS1, ITEM_MISS2, ITEM_BYPASS, ITEM_MISS1,
                ITEM_MISS3, ITEM_MISS1, ITEM_BYPASS, ITEM_MISS3, ITEM_HIT, ITEM_MISS2};
      run_block(items, "counted keys", 1);
      counter_value(4, end_count[4]);
      counter_value(5, end_count[5]);
      drops = monitor_now ? 0 : 5;
      marks = monitor_now ? 8 : 3;
      if (end_count[4] - start_count[4] != drops || end_count[5] - start_count[5] != marks)
        fail($sformatf("counters 4 and 5 rose by %0d and %0d with monitor %0d, expected %0d and %0d",
                       end_count[4] - start_count[4], end_count[5] - start_count[5], monitor_now, drops, marks));
      items = '{ITEM_TOGGLE};
      run_block(items, "counters", 1);
    end
  endtask

  // mode writes among keys under random traffic at 60% on both pipes
  task automatic monitor_traffic();
    int items[$];
    int other;
    refresh_hits();
    traffic(MODE_RANDOM, 60, 60);
    wait_cycles(200);
    for (int round = 0; round < 30; round++) begin
      wait_cycles($urandom_range(10, 60));

      // from here customer 2 misses with action 0; action bits are not held back
      if (round == 15) begin
        bit [15:0] handle;
        handle = offer(config_packet(4'd1, TARGET_POLICY, 12'd2, policy_word(16'h0002, 6, 0, 11'($urandom))));
        wait_answered(handle, 4000);
        monitor_action[2] = 2'd0;
      end
      other = monitor_action[2];
      case (round % 6)
        0: items = '{ITEM_MISS3, ITEM_BYPASS, ITEM_HIT, ITEM_MISS1, ITEM_MISS1, ITEM_TOGGLE, ITEM_MISS1, ITEM_MISS1, other, ITEM_HIT};
        1: items = '{ITEM_MISS1, ITEM_TOGGLE, ITEM_TOGGLE, ITEM_MISS1, ITEM_READ, other};
        2: items = '{ITEM_MISS1, ITEM_TOGGLE, ITEM_MISS1, ITEM_TOGGLE, ITEM_MISS1, ITEM_READ};
        3: items = '{ITEM_READ, ITEM_MISS1, ITEM_TOGGLE, ITEM_READ, ITEM_MISS1, ITEM_COUNTERS, ITEM_MISS1};
        4: items = '{ITEM_MISS1, ITEM_BAD_WRITE, ITEM_MISS1, ITEM_OTHER_WRITE, ITEM_MISS1, ITEM_SAME, ITEM_MISS1, ITEM_BYPASS};
        default: items = '{ITEM_HIT, ITEM_MISS1, ITEM_TOGGLE, other, ITEM_TOGGLE, ITEM_TOGGLE, ITEM_MISS1, ITEM_READ};
      endcase
      run_block(items, $sformatf("traffic round %0d", round), 0);
    end
    traffic(MODE_OFF, 0, 0);
    wait_quiet();
  endtask

  // A mode write between two keys of one bucket whose bank queue is loaded with inserts and
  // lookups, and a third key in an idle bank that overtakes the first one there.
  task automatic monitor_bank();
    int waited;
    waited = 0;
    for (int round = 0; round < 4; round++) begin
      bit [191:0] first;
      bit [191:0] second;
      bit [191:0] elsewhere;
      bit [15:0] handles[4];
      bit old_value;
      int shard;
      int bank;
      shard = round;
      bank = (3 * round + 1) % BANKS;
      first = key_in_bank(shard, bank, 0, 255, PORT_DNS, 12'd0);
      second = key_in_bucket(bucket_of(first), PORT_DNS, 12'd0);
      elsewhere = key_in_bank((shard + 1) % 4, bank, 0, 255, PORT_DNS, 12'd0);
      wait_quiet();
      for (int i = 0; i < 16; i++) send_egress(key_in_bank(shard, bank, 0, 255, PORT_DNS, 12'(1 + i % 2)));
      wait_cycles(2);
      for (int i = 0; i < 2; i++) send_ingress(key_in_bank(shard, bank, 0, 255, PORT_DNS, 12'(1 + i % 2)));
      old_value = monitor_now;
      handles[0] = offer(first);
      handles[1] = offer(mode_write(12'd0, !old_value));
      handles[2] = offer(second);
      handles[3] = offer(elsewhere);
      wait_answered(handles[3], 4000);
      monitor_now = !old_value;
      if (answer_of[handles[1]] != 32'h4000_0000) fail($sformatf("bank round %0d: mode write answered %08h", round, answer_of[handles[1]]));
      expect_miss(handles[0], old_value ? 2'd3 : 2'd1, $sformatf("bank round %0d, key before the write", round));
      expect_miss(handles[2], monitor_now ? 2'd3 : 2'd1, $sformatf("bank round %0d, key of its bucket after the write", round));
      expect_miss(handles[3], monitor_now ? 2'd3 : 2'd1, $sformatf("bank round %0d, key of an idle bank after the write", round));
      if (answered_at[handles[0]] - accepted_at[handles[0]] > monitor_base_latency) waited++;
    end
    if (waited == 0) fail("the key before the write never waited in its bank");
    $display("monitor: the key before the write waited in its bank in %0d of 4 rounds", waited);
  endtask

  // Drop misses of a policy word stored with one flipped bit in its action field are
  // converted like those of a clean word. A word with two flipped bits reads as zero, so its
  // keys are bypassed whatever the mode.
  task automatic monitor_ecc();
    int items[$];
    bit [15:0] handle;
    bit [15:0] bypassed[2];
    wait_quiet();
    handle = offer(config_packet(4'd1, TARGET_POLICY, 12'd0, policy_word(16'h0002, 6, 1, 11'($urandom)), 32'h0008_0000, 7'd0));
    wait_answered(handle, 4000);
    items = '{ITEM_MISS1, ITEM_TOGGLE, ITEM_MISS1, ITEM_MISS1, ITEM_TOGGLE, ITEM_MISS1, ITEM_READ};
    run_block(items, "policy word with one flipped bit", 1);

    handle = offer(config_packet(4'd1, TARGET_POLICY, 12'd1, policy_word(16'h0002, 6, 1, 11'($urandom)), 32'h0010_0000, 7'h08));
    wait_answered(handle, 4000);
    bypassed[0] = offer(make_key(PORT_DNS, 12'd1));
    items = '{ITEM_TOGGLE};
    offer_block(items);
    bypassed[1] = offer(make_key(PORT_DNS, 12'd1));
    block_last = bypassed[1];
    check_block("policy word with two flipped bits", 1);
    foreach (bypassed[i]) begin
      if (answer_of[bypassed[i]][23] || answer_of[bypassed[i]][17:16] != 2'd0)
        fail($sformatf("key of a policy word with two flipped bits answered %08h, expected a bypass", answer_of[bypassed[i]]));
    end
    read_config(TARGET_POLICY, 12'd0);
    read_config(TARGET_POLICY, 12'd1);
    wait_quiet();
  endtask

  // Class entry 0 leaves port 80 for port 81, takes port 80 back from entry 1 and then clears
  // its class. Each change holds port 80 at class 0 in the ingress pipe until it has matured,
  // so a response to a request recorded in the old class is never dropped.
  localparam bit [15:0] PORT_SHARED = 16'd80;
  localparam bit [11:0] CUSTOMER_SHARED = 12'd40;

  task automatic test_class_changes();
    cycle_limit = 100000;
    write_config(TARGET_EPOCH, 12'd0, 32'd4096);
    write_config(TARGET_CLASS, 12'd0, 32'h0003_0050);
    write_config(TARGET_CLASS, 12'd1, 32'h0005_0050);
    write_config(TARGET_POLICY, CUSTOMER_SHARED, policy_word(16'h0028, 6, 1));
    wait_quiet();
    wait_settled();
    class_settled("before the changes", PORT_SHARED, 4'd3, 4'd3);

    class_change("entry 0 leaves port 80", 32'h0003_0051);
    wait_settled();
    class_settled("port 80 uncovered to entry 1", 16'd81, 4'd3, 4'd5);
    class_change("entry 0 takes port 80", 32'h0003_0050);
    wait_settled();
    class_settled("port 80 taken by entry 0", PORT_SHARED, 4'd3, 4'd3);
    class_change("entry 0 clears its class", 32'h0000_0050);
  endtask

  // Ten requests before the write and ten after it, all answered after it
  task automatic class_change(string what, bit [31:0] value);
    bit [191:0] keys[$];
    bit [15:0] handles[$];
    int dropped;
    int bypassed;
    int judged;
    egress_log_cycle.delete();
    egress_log_key.delete();
    egress_logging = 1;
    for (int i = 0; i < 10; i++) begin
      keys.push_back(make_key(PORT_SHARED, CUSTOMER_SHARED));
      send_egress(keys[i]);
      wait_cycles(2);
    end
    wait_quiet();

    write_config(TARGET_CLASS, 12'd0, value);
    read_config(TARGET_CLASS, 12'd0);
    read_config(TARGET_PENDING, 12'd0);
    wait_ingress_empty();
    for (int i = 0; i < 10; i++) begin
      keys.push_back(make_key(PORT_SHARED, CUSTOMER_SHARED));
      send_egress(keys[keys.size() - 1]);
      wait_cycles(2);
    end
    while (egress_queue.size() > 0) @(posedge clk);
    wait_cycles(40);

    foreach (keys[i]) begin
      handles.push_back(offer(keys[i]));
      wait_cycles(3);
    end
    wait_quiet();
    egress_logging = 0;

    // every request is matched to its own response
    dropped = 0;
    bypassed = 0;
    judged = 0;
    foreach (keys[i]) begin
      bit [31:0] word;
      int requested;
      requested = -1;
      foreach (egress_log_key[j]) if (egress_log_key[j] == keys[i]) requested = egress_log_cycle[j];
      if (requested < 0 || !answer_of.exists(handles[i])) begin
        fail($sformatf("%s: request or response %0d not seen", what, i));
        continue;
      end
      word = answer_of[handles[i]];
      if (!word[23] && word[21:18] == 4'd0) bypassed++;
      if (accepted_at[handles[i]] - requested >= 30) begin
        judged++;
        if (word[23:22] == 2'b10 && word[17:16] == 2'd1) dropped++;
      end
    end
    $display("%s: %0d of %0d responses bypassed at class 0, %0d of %0d dropped 30 or more cycles after their requests",
             what, bypassed, keys.size(), dropped, judged);
    if (judged != keys.size()) fail($sformatf("%s: %0d of %0d responses came 30 or more cycles after their requests",
                                              what, judged, keys.size()));
    if (dropped != 0) fail($sformatf("%s: %0d responses dropped 30 or more cycles after their requests", what, dropped));
    if (bypassed != keys.size()) fail($sformatf("%s: %0d of %0d responses of port 80 were not bypassed at class 0 while the change was queued",
                                                what, keys.size() - bypassed, keys.size()));
  endtask

  // after seven advances the ports take their new class in the ingress pipe
  task automatic class_settled(string what, bit [15:0] port, bit [3:0] port_class, bit [3:0] shared_class);
    bit [191:0] keys[$];
    int hits;
    for (int i = 0; i < 10; i++) keys.push_back(make_key(PORT_SHARED, CUSTOMER_SHARED));
    if (port != PORT_SHARED) for (int i = 0; i < 4; i++) keys.push_back(make_key(port, CUSTOMER_SHARED));
    foreach (keys[i]) send_egress(keys[i]);
    wait_quiet();
    tally_clear(cycle);
    hits = model.observed[2];
    foreach (keys[i]) send_ingress(keys[i]);
    wait_quiet();
    hits = model.observed[2] - hits;
    if (hits != keys.size() || tally_class[tally_key(int'(CUSTOMER_SHARED), PORT_SHARED)] != shared_class
        || (port != PORT_SHARED && tally_class[tally_key(int'(CUSTOMER_SHARED), port)] != port_class))
      fail($sformatf("%s: %0d of %0d keys hit, port 80 in class %0d, expected %0d", what, hits, keys.size(),
                     tally_class[tally_key(int'(CUSTOMER_SHARED), PORT_SHARED)], shared_class));
  endtask

  // Both pipes keep banks 0 to 2 of shard 0 busy on four rows each, while bursts of lookups of
  // single keys go to banks 3 to 9 of the same shard in neighbouring cycles. A key whose own
  // bank sees no other key of either pipe from 24 cycles before its acceptance to 16 after must
  // give its verdict within 16 cycles, unless the packet before it was answered at t + 16 or
  // later: verdicts leave in packet order, so such a key cannot be on time. Those are counted
  // apart.
  localparam int BUSY_BANKS = 3;
  localparam int BUSY_ROWS = 4;
  localparam int BEFORE_WINDOW = 24;
  localparam int AFTER_WINDOW = 16;

  task automatic test_bank_latency();
    bit [191:0] busy_rows[$];
    bit [191:0] idle_recorded[$];
    bit [15:0] handles[$];
    int banks[$];
    int burst[$];
    int last_idle[int];
    int keys_at[int];
    int next_burst;
    int worst;
    int worst_own;
    int judged;
    int late;
    int behind;
    int hits;
    int misses;
    cycle_limit = 50000;
    setup_protection(2);
    wait_settled();

    // rows of the busy banks, and eight recorded keys of every idle bank
    for (int b = 0; b < BUSY_BANKS; b++) begin
      for (int r = 0; r < BUSY_ROWS; r++) begin
        bit [191:0] k;
        do k = key_in_bank(0, b, 0, 255, (r % 2) ? PORT_NTP : PORT_DNS, 12'(r % 2));
        while (!bucket_empty(bucket_of(k)));
        busy_rows.push_back(k);
        send_egress(k);
      end
    end
    for (int b = BUSY_BANKS; b < BANKS; b++) begin
      for (int i = 0; i < 8; i++) begin
        idle_recorded.push_back(key_in_bank(0, b, 0, 255, (i % 2) ? PORT_NTP : PORT_DNS, 12'(i % 2)));
        send_egress(idle_recorded[idle_recorded.size() - 1]);
      end
      last_idle[b] = -100;
    end
    wait_quiet();

    // two epochs, clear of the walks that start at each advance
    egress_log_cycle.delete();
    egress_log_key.delete();
    egress_logging = 1;
    for (int step = 0; step < 6400; step++) begin
      if (step % 3200 == 0) begin
        wait_after_advance(600);
        next_burst = step;
      end
      @(posedge clk);

      // busy banks: new keys of their rows, and lookups of which half were recorded
      if (egress_queue.size() < 2 && $urandom_range(99) < 40)
        send_egress(row_key(busy_rows[$urandom_range(busy_rows.size() - 1)]));
      if (ingress_queue.size() >= 2) continue;

      // every 28 to 36 cycles, three to seven idle banks each left alone for 26 cycles
      if (step >= next_burst && burst.size() == 0) begin
        int size;
        for (int b = BUSY_BANKS; b < BANKS; b++) if (step - last_idle[b] > BEFORE_WINDOW + 2) burst.push_back(b);
        burst.shuffle();
        size = $urandom_range(3, 7);
        while (burst.size() > size) void'(burst.pop_back());
        next_burst = step + $urandom_range(28, 36);
      end
      if (burst.size() > 0) begin
        int b;
        b = burst.pop_front();
        last_idle[b] = step;
        if ($urandom_range(1)) handles.push_back(offer(idle_recorded[8 * (b - BUSY_BANKS) + $urandom_range(7)]));
        else handles.push_back(offer(key_in_bank(0, b, 0, 255, $urandom_range(1) ? PORT_NTP : PORT_DNS, 12'($urandom_range(1)))));
        banks.push_back(b);
      end else if ($urandom_range(99) < 55) begin
        bit [191:0] k;
        k = busy_rows[$urandom_range(busy_rows.size() - 1)];
        handles.push_back(offer($urandom_range(1) ? k : row_key(k)));
        banks.push_back(bucket_of(k) / 256);
      end
    end
    wait_quiet();
    egress_logging = 0;

    // keys of each bank by acceptance cycle
    foreach (egress_log_key[i]) begin
      int at;
      at = egress_log_cycle[i] * 64 + bucket_of(egress_log_key[i]) / 256;
      keys_at[at] = keys_at.exists(at) ? keys_at[at] + 1 : 1;
    end
    foreach (handles[i]) begin
      int at;
      at = accepted_at[handles[i]] * 64 + banks[i];
      keys_at[at] = keys_at.exists(at) ? keys_at[at] + 1 : 1;
    end

    worst = 0;
    worst_own = 0;
    judged = 0;
    late = 0;
    behind = 0;
    hits = 0;
    misses = 0;
    foreach (handles[i]) begin
      int t;
      int others;
      int latency;
      int previous;
      bit [31:0] word;
      t = accepted_at[handles[i]];
      others = -1;
      for (int c = t - BEFORE_WINDOW; c <= t + AFTER_WINDOW; c++)
        if (keys_at.exists(c * 64 + banks[i])) others += keys_at[c * 64 + banks[i]];
      if (others > 0) continue;
      word = answer_of[handles[i]];
      latency = answered_at[handles[i]] - t;
      previous = (i > 0) ? answered_at[handles[i - 1]] - t : 0;
      judged++;
      if (word[22]) hits++;
      else misses++;
      if (latency > worst) worst = latency;
      if (previous < 16 && latency > worst_own) worst_own = latency;
      if (latency <= 16) continue;
      late++;
      if (previous >= 16) behind++;
      else if (late - behind <= 5)
        fail($sformatf("key of shard 0 bank %0d accepted in cycle %0d, alone on its bank, verdict %08h after %0d cycles (the packet before it after %0d), limit 16",
                       banks[i], t, word, latency, previous));
    end
    $display("uncontended lookups: %0d judged (%0d hits, %0d misses), worst verdict latency %0d cycles, %0d over 16, %0d of them behind a packet answered at t + 16 or later",
             judged, hits, misses, worst, late, behind);
    $display("uncontended lookups not behind a late packet: worst verdict latency %0d cycles", worst_own);
    $display("FIGURE uncontended_latency_cycles %0d", worst_own);
    if (judged < 600 || hits == 0 || misses == 0)
      fail($sformatf("only %0d uncontended lookups judged, %0d hits and %0d misses", judged, hits, misses));
    if (late - behind > 5) fail($sformatf("%0d uncontended lookups over 16 cycles on their own account", late - behind));
  endtask

  // a new key of the bucket of k
  function automatic bit [191:0] row_key(bit [191:0] k);
    bit [127:0] delta;
    if (bucket_deltas.size() == 0) find_bucket_deltas();
    delta = '0;
    foreach (bucket_deltas[i]) if ($urandom_range(1)) delta ^= bucket_deltas[i];
    return k ^ {64'd0, delta};
  endfunction
