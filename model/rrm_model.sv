package rrm_model_pkg;

  import rrm_pkg::BANKS;

  localparam int BUCKETS = 4 * BANKS * 256;
  localparam int CUSTOMERS = 4096;
  localparam int CLASS_ENTRIES = 16;

  // epoch slack: either value within 4 cycles of an advance, later for a key
  // that waits in a bank queue
  localparam int EPOCH_EARLY = 4;
  localparam int QUEUE_WAIT = 48;

  // an advance is predicted from the epoch-length write that restarted the
  // count, which itself takes effect a few cycles after its acceptance
  localparam int ADVANCE_EARLY = 4;
  localparam int ADVANCE_LATE = 32;

  // a pending change is applied in a stolen slot after its advance
  localparam int APPLY_LATE = 48;

  // the egress copy is written within 16 cycles of the write's acceptance
  localparam int EGRESS_WRITE_CYCLES = 16;

  // a queued change counts the advances from 16 cycles after it is queued
  localparam int COUNT_START_CYCLES = 32;

  localparam int REPLACEMENT_DELAY = 32;
  localparam int DEFAULT_EPOCH_LENGTH = 28'h0100000;

  // Release 1.1 adds the mode register (target 5). A bench of release 1.1 sets this to 1 before
  // its first packet; left at 0 the model answers target 5 with an error, as release 1.0 does.
  bit mode_register = 0;

  typedef struct packed {
    bit        valid;
    bit [23:0] fp;
    bit [3:0]  cls;
    int        lo;
    int        hi;
  } way_t;

  typedef way_t [3:0] row_t;

  typedef struct packed {
    int   t;
    int   bucket;
    row_t prior;
    bit   loose_before;
  } insert_log_t;

  // a class change also keeps its old egress entry, whose port it holds
  typedef struct packed {
    int        entry;
    bit [31:0] value;
    bit [19:0] prior;
    bit        superseded;
    int        first;
    int        last;
  } pending_t;

  typedef struct packed {
    int        t;
    int        entry;
    bit [31:0] prior;
    bit [31:0] after;
  } egress_change_t;

  typedef struct packed {
    int t;
    bit sure;
  } event_t;

  function automatic bit [31:0] crc32(bit [191:0] key, bit [31:0] poly);
    bit [31:0] r;
    r = 32'hFFFF_FFFF;
    for (int i = 171; i >= 0; i--) begin
      bit f;
      f = r[31] ^ key[i];
      r = {r[30:0], 1'b0} ^ (f ? poly : 32'h0);
    end
    return r ^ 32'hFFFF_FFFF;
  endfunction

  function automatic int bucket_of(bit [191:0] key);
    bit [31:0] h;
    int shard;
    int bank;
    int row;
    h = crc32(key, 32'h04C1_1DB7);
    shard = int'(h[1:0]);
    bank = (int'(h[9:2]) * BANKS) >> 8;
    row = int'(h[17:10]);
    return (shard * BANKS + bank) * 256 + row;
  endfunction

  function automatic bit [23:0] fingerprint_of(bit [191:0] key);
    bit [31:0] h;
    h = crc32(key, 32'h1EDC_6F41);
    return h[23:0];
  endfunction

  function automatic int popcount(bit [38:0] v);
    int n;
    n = 0;
    for (int i = 0; i < 39; i++) n += int'(v[i]);
    return n;
  endfunction

  function automatic bit [31:0] verdict_word(bit [15:0] handle, bit [1:0] action, bit [3:0] cls,
                                             bit hit, bit checked);
    return {2'b00, 6'd0, checked, hit, cls, action, handle};
  endfunction

  // one expected answer on the verdict port
  class rrm_expect;
    int         t;
    int         kind;
    bit [15:0]  handle;
    string      what;
    bit         resolved;
    bit [31:0]  mask;
    bit [31:0]  allowed[$];

    // lookups: one variant per possible ingress configuration
    bit         is_key;
    int         customer;
    bit [15:0]  port;
    int         bucket;
    bit [23:0]  fp;
    bit         variant_protected[$];
    bit [3:0]   variant_class[$];
    bit [2:0]   variant_window[$];
    bit [1:0]   variant_action[$];

    // counter reads, answered from the sample at retirement
    bit         is_counter;
    int         counter;
    bit         high;
    bit         defined;
    longint     sample_low;
    longint     sample_high;
    bit [15:0]  saved_half;

    function new();
      mask = 32'hFFFF_FFFF;
      resolved = 0;
      is_key = 0;
      is_counter = 0;
    endfunction

    function void allow(bit [31:0] word);
      foreach (allowed[i]) begin
        if (allowed[i] == word) return;
      end
      allowed.push_back(word);
    endfunction

    function bit accepts(bit [31:0] word);
      foreach (allowed[i]) begin
        if (((word ^ allowed[i]) & mask) == 0) return 1;
      end
      return 0;
    endfunction

    function string show();
      string s;
      if (is_counter)
        return $sformatf("%s t=%0d sample %0d to %0d", what, t, sample_low, sample_high);
      s = $sformatf("%s t=%0d allowed", what, t);
      foreach (allowed[i]) s = {s, $sformatf(" %08h", allowed[i])};
      if (mask != 32'hFFFF_FFFF) s = {s, $sformatf(" mask %08h", mask)};
      return s;
    endfunction
  endclass

  class rrm_model;

    // configuration copies
    bit [31:0] policy_ingress[CUSTOMERS];
    bit [31:0] policy_egress[CUSTOMERS];
    int        flips[CUSTOMERS];
    bit [19:0] class_ingress[CLASS_ENTRIES];
    bit [19:0] class_egress[CLASS_ENTRIES];
    bit [27:0] epoch_length;
    bit [2:0]  sweep_interval;
    bit        monitor;
    pending_t  pending[$];
    egress_change_t egress_changes[$];

    // epoch advances: fixed bands, then those of the running count
    int        fixed_min[$];
    int        fixed_max[$];
    int        count_start;
    int        count_length;

    // buckets
    row_t        rows[BUCKETS];
    bit          loose[BUCKETS];
    insert_log_t insert_log[$];

    // lookups still waiting for inserts of the next cycle
    rrm_expect unresolved[$];

    // counters
    int        observed[6];
    event_t    replacements[$];
    event_t    ecc_events[$];
    bit        saved_valid;
    int        saved_counter;
    longint    saved_low;
    longint    saved_high;
    bit [15:0] saved_half;

    // statistics
    int        exact_verdicts;
    int        free_verdicts;
    int        loose_buckets;
    int        ambiguous_writes;
    int        inserts;
    int        lookups;

    function new();
      reset(0);
      exact_verdicts = 0;
      free_verdicts = 0;
      ambiguous_writes = 0;
    endfunction

    // core reset: configuration, counters and tables
    function void reset(int t);
      foreach (class_ingress[i]) class_ingress[i] = 0;
      foreach (class_egress[i]) class_egress[i] = 0;
      epoch_length = 28'(DEFAULT_EPOCH_LENGTH);
      sweep_interval = 0;
      monitor = 0;
      fixed_min.delete();
      fixed_max.delete();
      count_start = t;
      count_length = DEFAULT_EPOCH_LENGTH;
      foreach (observed[i]) observed[i] = 0;
      replacements.delete();
      ecc_events.delete();
      saved_valid = 0;
      unresolved.delete();
      egress_changes.delete();
      loose_buckets = 0;
      inserts = 0;
      lookups = 0;
      init_walk();
    endfunction

    // init walk after reset or BIST: policies, buckets, pending queue
    function void init_walk();
      foreach (policy_ingress[i]) policy_ingress[i] = 0;
      foreach (policy_egress[i]) policy_egress[i] = 0;
      foreach (flips[i]) flips[i] = 0;
      pending.delete();
      class_ingress = class_egress;
      egress_changes.delete();
      foreach (rows[i]) rows[i] = '0;
      foreach (loose[i]) loose[i] = 0;
      insert_log.delete();
      unresolved.delete();
      saved_valid = 0;
    endfunction

    // epochs

    function int effective_length(int length);
      return (length < 4096) ? 4096 : length;
    endfunction

    function void advance_band(int k, output int amin, output int amax);
      int centre;
      if (k <= fixed_min.size()) begin
        amin = fixed_min[k - 1];
        amax = fixed_max[k - 1];
        return;
      end
      centre = count_start + (k - fixed_min.size()) * effective_length(count_length);
      amin = centre - ADVANCE_EARLY;
      amax = centre + ADVANCE_LATE;
    endfunction

    // advances that have surely happened by cycle t
    function int advances_sure(int t);
      int k;
      int amin;
      int amax;
      k = 1;
      forever begin
        advance_band(k, amin, amax);
        if (amax > t) return k - 1;
        k++;
      end
    endfunction

    // advances that may have happened by cycle t
    function int advances_possible(int t);
      int k;
      int amin;
      int amax;
      k = 1;
      forever begin
        advance_band(k, amin, amax);
        if (amin > t) return k - 1;
        k++;
      end
    endfunction

    // epoch used by a key accepted in cycle t
    function void epoch_range(int t, output int lo, output int hi);
      lo = advances_sure(t - EPOCH_EARLY);
      hi = advances_possible(t + QUEUE_WAIT);
    endfunction

    function int next_advance_centre(int t);
      int k;
      int amin;
      int amax;
      k = advances_possible(t) + 1;
      advance_band(k, amin, amax);
      return amin + ADVANCE_EARLY;
    endfunction

    function void restart_count(int t, int length);
      int k;
      int amin;
      int amax;
      k = fixed_min.size() + 1;
      forever begin
        advance_band(k, amin, amax);
        if (amin > t) break;
        if (amax >= t) ambiguous_writes++;
        fixed_min.push_back(amin);
        fixed_max.push_back(amax);
        k++;
      end
      count_start = t;
      count_length = length;
    endfunction

    // configuration copies

    function bit [31:0] effective_policy(bit [31:0] word, int nflips);
      return (nflips >= 2) ? 32'h0 : word;
    endfunction

    function bit [3:0] class_in(bit [19:0] table_[CLASS_ENTRIES], bit [15:0] port);
      for (int i = 0; i < CLASS_ENTRIES; i++) begin
        if (table_[i][19:16] != 0 && table_[i][15:0] == port) return table_[i][19:16];
      end
      return 0;
    endfunction

    function bit pending_window(pending_t p, output int start, output int stop);
      int amin;
      int amax;
      advance_band(p.first, amin, amax);
      start = amin - EPOCH_EARLY;
      advance_band(p.last, amin, amax);
      stop = amax + APPLY_LATE;
      return 1;
    endfunction

    // commit pending changes whose window has passed
    function void commit_pending(int t);
      int start;
      int stop;
      for (int i = 0; i < pending.size(); i++) begin
        void'(pending_window(pending[i], start, stop));
        if (t > stop) begin
          if (!pending[i].superseded) apply_ingress(pending[i].entry, pending[i].value);
          pending.delete(i);
          i--;
        end
      end
    endfunction

    function void apply_ingress(int entry, bit [31:0] value);
      if (entry < CUSTOMERS) policy_ingress[entry] = value;
      else class_ingress[entry - CUSTOMERS] = value[19:0];
    endfunction

    // old and new ports of a class change, each while it has a class
    function bit holds_port(pending_t p, bit [15:0] port);
      if (p.entry < CUSTOMERS) return 0;
      return (p.prior[19:16] != 0 && p.prior[15:0] == port) || (p.value[19:16] != 0 && p.value[15:0] == port);
    endfunction

    // pending changes that may or may not be applied at cycle t
    function void open_pending(int t, ref int open[$]);
      int start;
      int stop;
      open.delete();
      foreach (pending[i]) begin
        void'(pending_window(pending[i], start, stop));
        if (t >= start) open.push_back(i);
      end
    endfunction

    // first cycle at which every pending change is surely applied
    function int settled_cycle();
      int start;
      int stop;
      int last;
      last = 0;
      foreach (pending[i]) begin
        void'(pending_window(pending[i], start, stop));
        if (stop + 1 > last) last = stop + 1;
      end
      return last;
    endfunction

    function void pending_count_range(int t, output int lo, output int hi);
      int open[$];
      open_pending(t, open);
      hi = pending.size();
      lo = hi - open.size();
    endfunction

    // ingress copy of one key under a subset of the open pending changes
    function void ingress_view(bit [191:0] key, int open[$], int subset,
                               output bit prot, output bit [3:0] cls,
                               output bit [2:0] window, output bit [1:0] action);
      bit [19:0] table_[CLASS_ENTRIES];
      bit [31:0] word;
      bit applied[$];
      bit held;
      int customer;
      customer = int'(key[171:160]);
      table_ = class_ingress;
      word = effective_policy(policy_ingress[customer], flips[customer]);
      foreach (pending[i]) applied.push_back(0);
      foreach (open[i]) begin
        if (subset[i]) begin
          pending_t p;
          p = pending[open[i]];
          applied[open[i]] = 1;
          if (p.entry == customer) word = p.value;
          else if (p.entry >= CUSTOMERS && !p.superseded) table_[p.entry - CUSTOMERS] = p.value[19:0];
        end
      end

      // a port held by a class change still queued is not protected
      held = 0;
      foreach (pending[i]) begin
        if (!applied[i] && holds_port(pending[i], key[143:128])) held = 1;
      end
      cls = held ? 4'd0 : class_in(table_, key[143:128]);
      prot = (cls != 0) && word[cls];
      window = (word[18:16] == 3'd7) ? 3'd6 : word[18:16];
      action = word[20:19];

      // monitor mode: a drop becomes pass-and-mark, fixed at acceptance
      if (monitor && action == 2'd1) action = 2'd3;
    endfunction

    // egress copy as it stood before the last n changes
    function void egress_view(bit [191:0] key, int undo, output bit prot, output bit [3:0] cls);
      bit [19:0] table_[CLASS_ENTRIES];
      bit [31:0] word;
      int customer;
      customer = int'(key[171:160]);
      table_ = class_egress;
      word = policy_egress[customer];
      for (int i = egress_changes.size() - 1; i >= egress_changes.size() - undo; i--) begin
        if (egress_changes[i].entry == customer) word = egress_changes[i].prior;
        else if (egress_changes[i].entry >= CUSTOMERS)
          table_[egress_changes[i].entry - CUSTOMERS] = egress_changes[i].prior[19:0];
      end
      word = effective_policy(word, flips[customer]);
      cls = class_in(table_, key[143:128]);
      prot = (cls != 0) && word[cls];
    endfunction

    // buckets

    // classify a way for a key of epoch [lo, hi]: 0 invalid, 1 live,
    // 2 free but maybe still valid (age 7), 3 live or free
    function int way_state(way_t w, int lo, int hi);
      int amin;
      int amax;
      if (!w.valid) return 0;
      amin = lo - w.hi;
      amax = hi - w.lo;
      if (amin >= 8) return 0;
      if (amax <= 6) return 1;
      if (amin >= 7) return 2;
      return 3;
    endfunction

    function void insert_row(int b, bit [23:0] fp, bit [3:0] cls, int lo, int hi,
                             output bit replaced, output bit unsure);
      row_t r;
      int state[4];
      int live_match;
      int aged_match;
      int free_way;
      bit ambiguous;
      way_t fresh;
      r = rows[b];
      replaced = 0;
      unsure = 0;
      if (loose[b]) begin
        unsure = 1;
        return;
      end
      for (int i = 0; i < 4; i++) begin
        state[i] = way_state(r[i], lo, hi);
        if (state[i] == 0) r[i].valid = 0;
      end
      fresh.valid = 1;
      fresh.fp = fp;
      fresh.cls = cls;
      fresh.lo = lo;
      fresh.hi = hi;
      ambiguous = 0;

      // lowest free way, unless a way that may be free comes first
      free_way = -1;
      for (int i = 0; i < 4 && free_way < 0; i++) begin
        if (state[i] == 0 || state[i] == 2) free_way = i;
        else if (state[i] == 3) break;
      end

      // rule 1 candidates
      live_match = -1;
      aged_match = -1;
      for (int i = 0; i < 4; i++) begin
        if (r[i].valid && r[i].fp == fp && r[i].cls == cls) begin
          if (state[i] == 1 && live_match < 0 && aged_match < 0) live_match = i;
          else if (state[i] != 1 && live_match < 0 && aged_match < 0) aged_match = i;
        end
      end

      if (live_match >= 0) begin
        r[live_match] = fresh;
      end else if (aged_match >= 0) begin
        // a way of age 7 may be refreshed where it is or swept first
        if (state[aged_match] == 2 && free_way == aged_match) r[aged_match] = fresh;
        else ambiguous = 1;
      end else if (free_way >= 0) begin
        r[free_way] = fresh;
      end else begin
        bit maybe_free;
        int pick;
        maybe_free = 0;
        for (int i = 0; i < 4; i++) if (state[i] != 1) maybe_free = 1;
        // rule 3: greatest age, lowest of equals
        pick = -1;
        for (int i = 0; i < 4 && pick < 0 && !maybe_free; i++) begin
          bit best;
          best = 1;
          for (int j = 0; j < 4; j++) begin
            if (j < i && !(r[i].hi < r[j].lo)) best = 0;
            if (j > i && !(r[i].hi <= r[j].lo)) best = 0;
          end
          if (best) pick = i;
        end
        if (pick >= 0) begin
          r[pick] = fresh;
          replaced = 1;
        end else begin
          ambiguous = 1;
        end
      end

      if (ambiguous) begin
        loose[b] = 1;
        loose_buckets++;
        unsure = 1;
        return;
      end
      rows[b] = r;
    endfunction

    function void lookup_row(row_t r, bit is_loose, bit [23:0] fp, bit [3:0] cls, bit [2:0] window,
                             int lo, int hi, inout bit can_hit, inout bit can_miss);
      bit sure_hit;
      bit maybe_hit;
      if (is_loose) begin
        can_hit = 1;
        can_miss = 1;
        return;
      end
      sure_hit = 0;
      maybe_hit = 0;
      for (int i = 0; i < 4; i++) begin
        if (r[i].valid && r[i].fp == fp && r[i].cls == cls) begin
          if (hi - r[i].lo <= int'(window)) sure_hit = 1;
          if (lo - r[i].hi <= int'(window)) maybe_hit = 1;
        end
      end
      if (sure_hit) can_hit = 1;
      else if (maybe_hit) begin
        can_hit = 1;
        can_miss = 1;
      end else can_miss = 1;
    endfunction

    // ports

    function void tick(int t);
      commit_pending(t);
      while (insert_log.size() > 0 && insert_log[0].t < t - 8) void'(insert_log.pop_front());
      while (egress_changes.size() > 0 && egress_changes[0].t < t - 64) void'(egress_changes.pop_front());
    endfunction

    function void egress(bit [191:0] key, int t);
      int customer;
      int changes;
      bit prot_new;
      bit prot_old;
      bit [3:0] cls_new;
      bit [3:0] cls_old;
      bit differs;
      int b;
      int lo;
      int hi;
      bit replaced;
      bit unsure;
      insert_log_t entry;
      customer = int'(key[171:160]);
      if (flips[customer] > 0) ecc_events.push_back('{t, 1'b0});
      if (key[175:172] != 0) return;

      // changes written in the last 16 cycles may not be seen yet
      changes = 0;
      for (int i = egress_changes.size() - 1; i >= 0; i--) begin
        if (egress_changes[i].t > t - EGRESS_WRITE_CYCLES) changes++;
        else break;
      end
      egress_view(key, 0, prot_new, cls_new);
      differs = 0;
      for (int undo = 1; undo <= changes; undo++) begin
        egress_view(key, undo, prot_old, cls_old);
        if (prot_old != prot_new || (prot_new && cls_old != cls_new)) differs = 1;
      end
      if (!prot_new && !differs) return;

      b = bucket_of(key);
      epoch_range(t, lo, hi);
      entry.t = t;
      entry.bucket = b;
      entry.prior = rows[b];
      entry.loose_before = loose[b];
      insert_log.push_back(entry);
      inserts++;
      if (differs) begin
        if (!loose[b]) loose_buckets++;
        loose[b] = 1;
        replacements.push_back('{t, 1'b0});
        return;
      end
      insert_row(b, fingerprint_of(key), cls_new, lo, hi, replaced, unsure);
      if (replaced) replacements.push_back('{t, 1'b1});
      else if (unsure) replacements.push_back('{t, 1'b0});
    endfunction

    function rrm_expect ingress(bit [191:0] key, bit [15:0] handle, int t);
      rrm_expect e;
      bit [3:0] kind;
      e = new();
      e.t = t;
      e.handle = handle;
      kind = key[175:172];
      e.kind = int'(kind);
      // a policy read or write counts its own ECC event
      if (flips[int'(key[171:160])] > 0 && !((kind == 1 || kind == 2) && key[143:128] == 0))
        ecc_events.push_back('{t, 1'b0});
      if (kind == 0) begin
        ingress_key(e, key);
      end else if (kind >= 1 && kind <= 3) begin
        configure(e, key, t);
      end else begin
        e.what = "unknown kind";
        e.mask = 32'hC000_0000;
        e.allow(32'hC000_0000);
        e.resolved = 1;
      end
      return e;
    endfunction

    function void ingress_key(rrm_expect e, bit [191:0] key);
      int open[$];
      int customer;
      customer = int'(key[171:160]);
      e.is_key = 1;
      e.customer = customer;
      e.port = key[143:128];
      e.what = "verdict";
      e.bucket = bucket_of(key);
      e.fp = fingerprint_of(key);
      open_pending(e.t, open);
      for (int subset = 0; subset < (1 << open.size()); subset++) begin
        bit prot;
        bit [3:0] cls;
        bit [2:0] window;
        bit [1:0] action;
        ingress_view(key, open, subset, prot, cls, window, action);
        e.variant_protected.push_back(prot);
        e.variant_class.push_back(cls);
        e.variant_window.push_back(window);
        e.variant_action.push_back(action);
      end
      lookups++;
      unresolved.push_back(e);
    endfunction

    // resolve lookups accepted before cycle t, once inserts of their next cycle are in
    function void resolve_until(int t);
      while (unresolved.size() > 0) begin
        rrm_expect e;
        e = unresolved[0];
        if (e.t >= t) break;
        resolve(e);
        void'(unresolved.pop_front());
      end
    endfunction

    function void resolve(rrm_expect e);
      int lo;
      int hi;
      row_t states[$];
      bit state_loose[$];
      int later[$];
      if (e.resolved) return;

      // the bucket as seen by the lookup: inserts up to t-2 surely,
      // those of t-1 to t+1 in acceptance order or not
      foreach (insert_log[i]) begin
        if (insert_log[i].bucket == e.bucket && insert_log[i].t >= e.t - 1) later.push_back(i);
      end
      if (later.size() == 0) begin
        states.push_back(rows[e.bucket]);
        state_loose.push_back(loose[e.bucket]);
      end else begin
        int n;
        n = 0;
        foreach (later[i]) begin
          if (insert_log[later[i]].t <= e.t + 1) begin
            states.push_back(insert_log[later[i]].prior);
            state_loose.push_back(insert_log[later[i]].loose_before);
            n++;
          end
        end
        if (n < later.size()) begin
          states.push_back(insert_log[later[n]].prior);
          state_loose.push_back(insert_log[later[n]].loose_before);
        end else begin
          states.push_back(rows[e.bucket]);
          state_loose.push_back(loose[e.bucket]);
        end
      end

      epoch_range(e.t, lo, hi);
      foreach (e.variant_protected[v]) begin
        if (!e.variant_protected[v]) begin
          e.allow(verdict_word(e.handle, 2'd0, e.variant_class[v], 1'b0, 1'b0));
        end else begin
          bit can_hit;
          bit can_miss;
          can_hit = 0;
          can_miss = 0;
          foreach (states[s]) begin
            lookup_row(states[s], state_loose[s], e.fp, e.variant_class[v], e.variant_window[v],
                       lo, hi, can_hit, can_miss);
          end
          if (can_hit) e.allow(verdict_word(e.handle, 2'd0, e.variant_class[v], 1'b1, 1'b1));
          if (can_miss) e.allow(verdict_word(e.handle, e.variant_action[v], e.variant_class[v], 1'b0, 1'b1));
        end
      end
      if (e.allowed.size() == 1) exact_verdicts++;
      else free_verdicts++;
      e.resolved = 1;
    endfunction

    // configuration packets

    function void configure(rrm_expect e, bit [191:0] key, int t);
      bit [3:0] kind;
      bit [31:0] data;
      bit [31:0] flip_data;
      bit [6:0] flip_check;
      bit [15:0] target;
      bit [11:0] index;
      kind = key[175:172];
      data = key[31:0];
      flip_data = key[95:64];
      flip_check = key[102:96];
      target = key[143:128];
      index = key[171:160];
      e.resolved = 1;

      if (kind == 3) begin
        e.what = $sformatf("counter %0d %s", index[3:1], index[0] ? "high" : "low");
        if (index[11:4] != 0) begin
          error_answer(e);
          return;
        end
        e.is_counter = 1;
        e.counter = int'(index[3:1]);
        e.high = index[0];
        e.resolved = 0;
        return;
      end

      if (target > (mode_register ? 5 : 4) || (target == 1 && index >= 16) || (target >= 2 && index != 0)
          || (kind == 1 && target == 4)) begin
        e.what = $sformatf("bad %s target %0d index %0d", kind == 1 ? "write" : "read", target, index);
        error_answer(e);
        return;
      end

      if (kind == 2) begin
        e.what = $sformatf("read target %0d index %0d", target, index);
        read_answer(e, int'(target), int'(index), t);
        return;
      end

      e.what = $sformatf("write target %0d index %0d data %08h", target, index, data);
      case (target)
        0: write_entry(e, int'(index), data, flip_data, flip_check, t);
        1: write_entry(e, CUSTOMERS + int'(index), {12'd0, data[19:0]}, 32'd0, 7'd0, t);
        2: begin
          epoch_length = data[27:0];
          restart_count(t, int'(data[27:0]));
          e.allow({2'd1, 30'd0});
        end
        3: begin
          sweep_interval = data[2:0];
          e.allow({2'd1, 30'd0});
        end
        5: begin
          monitor = data[0];
          e.allow({2'd1, 30'd0});
        end
        default: error_answer(e);
      endcase
    endfunction

    function void error_answer(rrm_expect e);
      e.mask = 32'hC000_0000;
      e.allow(32'hC000_0000);
    endfunction

    function void read_answer(rrm_expect e, int target, int index, int t);
      int open[$];
      case (target)
        0: begin
          if (flips[index] > 0) ecc_events.push_back('{t, 1'b1});
          if (flips[index] >= 2) begin
            error_answer(e);
            return;
          end
          e.allow({2'd1, policy_ingress[index][29:0]});
          open_pending(t, open);
          foreach (open[i]) begin
            if (pending[open[i]].entry == index) e.allow({2'd1, pending[open[i]].value[29:0]});
          end
        end
        1: begin
          e.allow({2'd1, 10'd0, class_ingress[index]});
          open_pending(t, open);
          foreach (open[i]) begin
            pending_t p;
            p = pending[open[i]];
            if (p.entry == CUSTOMERS + index && !p.superseded) e.allow({2'd1, 10'd0, p.value[19:0]});
          end
        end
        2: e.allow({2'd1, 2'd0, epoch_length});
        3: e.allow({2'd1, 27'd0, sweep_interval});
        4: begin
          int lo;
          int hi;
          pending_count_range(t, lo, hi);
          for (int n = lo; n <= hi; n++) e.allow({2'd1, 27'd0, 3'(n)});
        end
        5: e.allow({2'd1, 29'd0, monitor});
        default: error_answer(e);
      endcase
    endfunction

    // write of one policy word or class entry, with the widening rules
    function void write_entry(rrm_expect e, int entry, bit [31:0] value,
                              bit [31:0] flip_data, bit [6:0] flip_check, int t);
      if (entry < CUSTOMERS) write_policy(e, entry, value, flip_data, flip_check, t);
      else write_class(e, entry - CUSTOMERS, value[19:0], t);
    endfunction

    // the busy answer, when every queue entry may still be in use
    function bit queue_full(rrm_expect e, int t);
      int lo;
      int hi;
      pending_count_range(t, lo, hi);
      if (lo != hi && hi >= 4) ambiguous_writes++;
      if (hi < 4) return 0;
      e.mask = 32'hC000_0000;
      e.allow({2'd2, 30'd0});
      return 1;
    endfunction

    function void record_egress_change(int entry, bit [31:0] prior, bit [31:0] after, int t);
      egress_change_t change;
      change.t = t;
      change.entry = entry;
      change.prior = prior;
      change.after = after;
      egress_changes.push_back(change);
    endfunction

    function void queue_change(int entry, bit [31:0] value, bit [19:0] prior, int t);
      pending_t p;
      p.entry = entry;
      p.value = value;
      p.prior = prior;
      p.superseded = 0;
      p.first = advances_sure(t) + 7;
      p.last = advances_possible(t + COUNT_START_CYCLES) + 7;
      pending.push_back(p);
    endfunction

    // Policy word: the ingress copy keeps only the class-mask bits it had. A held-back write
    // replaces and restarts a queued change of the customer, and a write that holds nothing
    // back cancels it.
    function void write_policy(rrm_expect e, int customer, bit [31:0] value,
                               bit [31:0] flip_data, bit [6:0] flip_check, int t);
      bit [31:0] old_ingress;
      bit [31:0] new_ingress;
      bit held;
      int same;
      old_ingress = effective_policy(policy_ingress[customer], flips[customer]);
      if (flips[customer] > 0) ecc_events.push_back('{t, 1'b0});
      new_ingress = value;
      new_ingress[15:0] = value[15:0] & old_ingress[15:0];
      held = new_ingress[15:0] != value[15:0];
      same = -1;
      foreach (pending[i]) begin
        if (pending[i].entry == customer) same = i;
      end
      if (held && same < 0 && queue_full(e, t)) return;

      policy_ingress[customer] = new_ingress;
      flips[customer] = popcount({flip_check, flip_data});
      record_egress_change(customer, policy_egress[customer], value, t);
      policy_egress[customer] = value;
      if (same >= 0) pending.delete(same);
      if (held) queue_change(customer, value, 20'd0, t);
      e.allow({2'd1, 30'd0});
    endfunction

    // Class entry: compared with both copies. Every change takes a queue entry of its own
    // and supersedes an earlier change of the entry. The ingress copy takes the new port at
    // class 0 until the change matures.
    function void write_class(rrm_expect e, int index, bit [19:0] value, int t);
      bit [19:0] prior;
      prior = class_egress[index];
      if (value == prior && value == class_ingress[index]) begin
        e.allow({2'd1, 30'd0});
        return;
      end
      if (queue_full(e, t)) return;

      class_ingress[index] = {4'd0, value[15:0]};
      record_egress_change(CUSTOMERS + index, {12'd0, prior}, {12'd0, value}, t);
      class_egress[index] = value;
      foreach (pending[i]) begin
        if (pending[i].entry == CUSTOMERS + index) pending[i].superseded = 1;
      end
      queue_change(CUSTOMERS + index, {12'd0, value}, prior, t);
      e.allow({2'd1, 30'd0});
    endfunction

    // counters

    function void observe(bit [31:0] word);
      if (word[31:30] != 0) return;
      observed[0]++;
      if (!word[23]) observed[1]++;
      else if (word[22]) observed[2]++;
      else begin
        observed[3]++;
        if (word[17:16] == 2'd1) observed[4]++;
        if (word[17:16] == 2'd3) observed[5]++;
      end
    endfunction

    // range of a counter's sample for a read accepted at t and answered at now
    function void sample_range(int counter, int t, int now, output longint lo, output longint hi);
      if (counter < 6) begin
        lo = observed[counter];
        hi = lo;
        return;
      end
      lo = 0;
      hi = 0;
      if (counter == 6) begin
        foreach (replacements[i]) begin
          if (replacements[i].sure && replacements[i].t <= t - REPLACEMENT_DELAY) lo++;
          if (replacements[i].t <= now) hi++;
        end
      end else begin
        foreach (ecc_events[i]) begin
          if (ecc_events[i].sure && ecc_events[i].t < t) lo++;
          if (ecc_events[i].t <= now) hi++;
        end
      end
    endfunction

    function void resolve_counter(rrm_expect e, int now);
      if (e.resolved) return;
      if (!e.high) begin
        sample_range(e.counter, e.t, now, e.sample_low, e.sample_high);
        saved_valid = 1;
        saved_counter = e.counter;
        saved_low = e.sample_low;
        saved_high = e.sample_high;
        e.defined = 1;
      end else if (saved_valid && saved_counter == e.counter) begin
        e.sample_low = saved_low;
        e.sample_high = saved_high;
        e.saved_half = saved_half;
        e.defined = 1;
      end else begin
        // a high half with no low half before it is not defined
        e.defined = 0;
      end
      e.resolved = 1;
    endfunction

    function bit counter_matches(rrm_expect e, bit [31:0] word);
      if (word[31:30] != 2'd1) return 0;
      if (!e.defined) return 1;
      if (word[29:16] != 0) return 0;
      for (longint v = e.sample_low; v <= e.sample_high; v++) begin
        if (!e.high && v[15:0] == word[15:0]) return 1;
        if (e.high && v[15:0] == e.saved_half && v[31:16] == word[15:0]) return 1;
      end
      return 0;
    endfunction

    // the low half answered narrows the saved sample for the high half
    function void saw_counter(rrm_expect e, bit [31:0] word);
      if (e.is_counter && !e.high) saved_half = word[15:0];
    endfunction

  endclass

endpackage
