module rrm_bank
  import rrm_pkg::*;
(
  input  logic                      clk,
  input  logic                      clear,
  input  logic                      test_enable,

  input  logic                      insert_push,
  input  logic [ROW_INDEX_BITS-1:0] insert_row,
  input  logic [FP_BITS-1:0]        insert_fp,
  input  logic [CLASS_BITS-1:0]     insert_class,
  input  logic                      lookup_push,
  input  logic [ROW_INDEX_BITS-1:0] lookup_row,
  input  logic [FP_BITS-1:0]        lookup_fp,
  input  logic [CLASS_BITS-1:0]     lookup_class,
  input  logic [WINDOW_BITS-1:0]    lookup_window,
  input  logic [TAG_BITS-1:0]       lookup_tag,
  input  logic [EPOCH_BITS-1:0]     epoch,
  input  logic [EPOCH_BITS-1:0]     sweep_interval,

  output logic                      insert_issue,
  output logic                      lookup_issue,
  output logic                      result_valid,
  output logic [TAG_BITS-1:0]       result_tag,
  output logic                      result_hit,
  output logic                      result_prompt,
  input  logic                      result_pop,
  output logic                      replaced,

  input  logic                      ram_test,
  input  logic                      ram_test_ce,
  input  logic                      ram_test_we,
  input  logic [ROW_INDEX_BITS-1:0] ram_test_addr,
  input  logic [ROW_BITS-1:0]       ram_test_wdata,
  output logic [ROW_BITS-1:0]       read_data
);

  localparam int QUEUE_BITS = $clog2(PIPE_ENTRIES);
  localparam int ORDER_ENTRIES = 2 * PIPE_ENTRIES;
  localparam int ORDER_BITS = $clog2(ORDER_ENTRIES);
  localparam int RESULT_BITS = $clog2(RESULT_SLOTS + 1);
  localparam int WRITE_DELAY = 3;
  localparam int SWEEP_PERIOD = 8;
  localparam int GAP_BITS = $clog2(SWEEP_PERIOD);
  localparam logic [GAP_BITS-1:0] GAP_FORCED = GAP_BITS'(SWEEP_PERIOD - 1);
  localparam logic [GAP_BITS-1:0] GAP_HOLD = GAP_BITS'(SWEEP_PERIOD - 1 - WRITE_DELAY);
  localparam logic [EPOCH_BITS-1:0] AGE_EXPIRED = '1;
  localparam logic [ROW_INDEX_BITS-1:0] LAST_ROW = '1;

  typedef struct packed {
    logic                  valid;
    logic [EPOCH_BITS-1:0] epoch;
    logic [CLASS_BITS-1:0] port_class;
    logic [FP_BITS-1:0]    fingerprint;
  } way_t;

  typedef way_t [WAYS-1:0] row_t;

  typedef struct packed {
    logic [ROW_INDEX_BITS-1:0] row;
    logic [FP_BITS-1:0]        fingerprint;
    logic [CLASS_BITS-1:0]     port_class;
  } insert_entry_t;

  typedef struct packed {
    logic [ROW_INDEX_BITS-1:0] row;
    logic [FP_BITS-1:0]        fingerprint;
    logic [CLASS_BITS-1:0]     port_class;
    logic [WINDOW_BITS-1:0]    window;
    logic [TAG_BITS-1:0]       tag;
  } lookup_entry_t;

  typedef enum logic [1:0] {
    OP_INSERT,
    OP_LOOKUP,
    OP_SWEEP
  } op_t;

  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] ways);
    logic [WAYS-1:0] first;
    logic            seen;
    first = '0;
    seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      first[w] = ways[w] && !seen;
      seen = seen || ways[w];
    end
    return first;
  endfunction

  insert_entry_t             insert_in;
  insert_entry_t             insert_entries [PIPE_ENTRIES];
  insert_entry_t             insert_next;
  logic [QUEUE_BITS-1:0]     insert_head;
  logic [QUEUE_BITS-1:0]     insert_tail;
  lookup_entry_t             lookup_in;
  lookup_entry_t             lookup_entries [PIPE_ENTRIES];
  lookup_entry_t             lookup_next;
  logic [QUEUE_BITS-1:0]     lookup_head;
  logic [QUEUE_BITS-1:0]     lookup_tail;
  logic [ORDER_ENTRIES-1:0]  order;
  logic [ORDER_BITS-1:0]     order_head;
  logic [ORDER_BITS-1:0]     order_tail;
  logic [ORDER_BITS-1:0]     lookup_slot;
  logic [ORDER_BITS:0]       queued;
  logic [1:0]                lookup_recent;
  logic [QUEUE_BITS-1:0]     recent_slot [2];
  logic                      head_prompt;

  logic                      head_lookup;
  logic [ROW_INDEX_BITS-1:0] head_row;
  logic                      head_ready;
  logic [RESULT_BITS-1:0]    results_out;
  logic                      result_room;

  logic [EPOCH_BITS-1:0]     epoch_now;
  logic                      walk_start;
  logic                      walk_active;
  logic [ROW_INDEX_BITS-1:0] sweep_row;
  logic [GAP_BITS-1:0]       sweep_gap;
  logic                      sweep_forced;
  logic                      sweep_spare;
  logic                      sweep_open;
  logic                      insert_held;

  logic                      write_back;
  logic                      issue_queue;
  logic                      issue_sweep;
  logic                      ram_ce;
  logic                      ram_clock_enable;
  logic                      sweep_due;
  logic [ROW_INDEX_BITS-1:0] ram_addr;
  logic [ROW_BITS-1:0]       ram_rdata;

  logic                      read_valid;
  op_t                       read_op;
  logic [ROW_INDEX_BITS-1:0] read_row;
  logic [FP_BITS-1:0]        read_fp;
  logic [CLASS_BITS-1:0]     read_class;
  logic [WINDOW_BITS-1:0]    read_window;
  logic [TAG_BITS-1:0]       read_tag;
  logic                      read_prompt;

  logic                      merge_valid;
  op_t                       merge_op;
  logic [ROW_INDEX_BITS-1:0] merge_row;
  logic [FP_BITS-1:0]        merge_fp;
  logic [CLASS_BITS-1:0]     merge_class;
  logic [WINDOW_BITS-1:0]    merge_window;
  logic [TAG_BITS-1:0]       merge_tag;
  logic                      merge_prompt;
  logic                      forward_near;
  logic                      forward_far;
  row_t                      row_early;
  row_t                      row_in;
  row_t                      merge_data;
  logic [EPOCH_BITS-1:0]     epoch_step;
  logic [WAYS-1:0][EPOCH_BITS-1:0] age_in;
  logic [WAYS-1:0][EPOCH_BITS-1:0] merge_age;
  logic                      merge_modify;
  logic                      data_clk;

  logic [WAYS-1:0]           match;
  logic [WAYS-1:0]           free;
  logic [WAYS-1:0]           young;
  logic [WAYS-1:0]           oldest;
  logic [WAYS-1:0]           take;
  logic                      replace;
  logic                      hit;
  way_t                      new_way;
  row_t                      merged;

  logic                      write_valid;
  op_t                       write_op;
  logic [ROW_INDEX_BITS-1:0] write_row;
  row_t                      write_data;
  logic                      write_clk;

  // insert queue
  assign insert_in = '{row: insert_row, fingerprint: insert_fp, port_class: insert_class};

  for (genvar i = 0; i < PIPE_ENTRIES; i++) begin : g_insert_entry
    logic          entry_clk;
    insert_entry_t entry;

    rrm_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert_push && insert_tail == QUEUE_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= insert_in;
    end

    assign insert_entries[i] = entry;
  end

  // lookup queue
  assign lookup_in = '{row: lookup_row, fingerprint: lookup_fp, port_class: lookup_class, window: lookup_window, tag: lookup_tag};

  for (genvar i = 0; i < PIPE_ENTRIES; i++) begin : g_lookup_entry
    logic          entry_clk;
    lookup_entry_t entry;

    rrm_clock_gate u_gate (
      .clk         (clk),
      .enable      (lookup_push && lookup_tail == QUEUE_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= lookup_in;
    end

    assign lookup_entries[i] = entry;
  end

  // arrival order, insert first within a cycle
  assign lookup_slot = insert_push ? order_tail + ORDER_BITS'(1) : order_tail;

  always_ff @(posedge clk) begin
    if (insert_push) begin
      order[order_tail] <= 1'b0;
    end
    if (lookup_push) begin
      order[lookup_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      insert_head <= '0;
      insert_tail <= '0;
      lookup_head <= '0;
      lookup_tail <= '0;
      order_head <= '0;
      order_tail <= '0;
      queued <= '0;
    end else begin
      if (insert_push) begin
        insert_tail <= insert_tail + QUEUE_BITS'(1);
      end
      if (lookup_push) begin
        lookup_tail <= lookup_tail + QUEUE_BITS'(1);
      end
      if (insert_issue) begin
        insert_head <= insert_head + QUEUE_BITS'(1);
      end
      if (lookup_issue) begin
        lookup_head <= lookup_head + QUEUE_BITS'(1);
      end
      if (issue_queue) begin
        order_head <= order_head + ORDER_BITS'(1);
      end
      order_tail <= order_tail + ORDER_BITS'(insert_push) + ORDER_BITS'(lookup_push);
      queued <= queued + (ORDER_BITS + 1)'(insert_push) + (ORDER_BITS + 1)'(lookup_push) - (ORDER_BITS + 1)'(issue_queue);
    end
  end

  // lookups pushed at the last two edges, by slot
  always_ff @(posedge clk) begin
    if (clear) begin
      lookup_recent <= '0;
    end else begin
      lookup_recent <= {lookup_recent[0], lookup_push};
    end
  end

  always_ff @(posedge clk) begin
    recent_slot[0] <= lookup_tail;
    recent_slot[1] <= recent_slot[0];
  end

  // A lookup that issues in one of the two cycles after its push is prompt, and the shard
  // output serves it ahead of the others. Its slot cannot be refilled within two cycles, so a
  // match means that the head is that push.
  assign head_prompt = (lookup_recent[0] && recent_slot[0] == lookup_head) || (lookup_recent[1] && recent_slot[1] == lookup_head);

  // queue head
  assign head_lookup = order[order_head];
  assign insert_next = insert_entries[insert_head];
  assign lookup_next = lookup_entries[lookup_head];
  assign head_row = head_lookup ? lookup_next.row : insert_next.row;
  assign result_room = results_out != RESULT_BITS'(RESULT_SLOTS);
  assign head_ready = queued != '0 && (head_lookup ? result_room : !insert_held);

  // lookups in flight or waiting in the output buffer
  always_ff @(posedge clk) begin
    if (clear) begin
      results_out <= '0;
    end else begin
      results_out <= results_out + RESULT_BITS'(lookup_issue) - RESULT_BITS'(result_pop);
    end
  end

  // aging walk
  always_ff @(posedge clk) begin
    epoch_now <= epoch;
  end

  assign walk_start = epoch != epoch_now;

  always_ff @(posedge clk) begin
    if (clear) begin
      walk_active <= 1'b0;
      sweep_row <= '0;
      sweep_gap <= '0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      sweep_row <= '0;
      sweep_gap <= '0;
    end else if (issue_sweep) begin
      walk_active <= sweep_row != LAST_ROW;
      sweep_row <= sweep_row + ROW_INDEX_BITS'(1);
      sweep_gap <= '0;
    end else if (walk_active && sweep_gap != GAP_FORCED) begin
      sweep_gap <= sweep_gap + GAP_BITS'(1);
    end
  end

  // an insert read three slots before a forced sweep slot would write back in that slot,
  // so it is held for one slot and the sweep keeps its spacing
  assign sweep_forced = walk_active && sweep_gap == GAP_FORCED;
  // one idle-slot step at a time, so a key that arrives waits at most for that step's write-back
  assign sweep_open = (read_valid && read_op == OP_SWEEP) || (merge_valid && merge_op == OP_SWEEP);
  assign sweep_spare = walk_active && !sweep_open && sweep_gap >= sweep_interval;
  assign insert_held = walk_active && sweep_gap == GAP_HOLD;

  // slot priority
  assign write_back = !clear && write_valid && write_op != OP_LOOKUP;
  assign issue_queue = !clear && !write_back && !sweep_forced && head_ready;
  assign issue_sweep = !clear && !write_back && (sweep_forced || (!head_ready && sweep_spare));
  assign insert_issue = issue_queue && !head_lookup;
  assign lookup_issue = issue_queue && head_lookup;

  assign ram_ce = write_back || issue_queue || issue_sweep;
  // macro clock: registered terms only, which together cover every cycle of ram_ce
  assign sweep_due = walk_active && (sweep_gap == GAP_FORCED || sweep_gap >= sweep_interval);
  assign ram_clock_enable = !clear && (write_valid || queued != '0 || sweep_due);

  always_comb begin
    if (write_back) begin
      ram_addr = write_row;
    end else if (issue_sweep) begin
      ram_addr = sweep_row;
    end else begin
      ram_addr = head_row;
    end
  end

  rrm_bank_ram u_ram (
    .clk          (clk),
    .clock_enable (ram_clock_enable),
    .test_enable  (test_enable),
    .ce           (ram_ce),
    .we           (write_back),
    .addr         (ram_addr),
    .wdata        (write_data),
    .rdata        (ram_rdata),
    .bist_sel     (ram_test),
    .bist_ce      (ram_test_ce),
    .bist_we      (ram_test_we),
    .bist_addr    (ram_test_addr),
    .bist_wdata   (ram_test_wdata)
  );

  // read stage
  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_queue || issue_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_sweep) begin
      read_op <= OP_SWEEP;
    end else if (head_lookup) begin
      read_op <= OP_LOOKUP;
    end else begin
      read_op <= OP_INSERT;
    end
    read_row <= issue_sweep ? sweep_row : head_row;
    read_fp <= head_lookup ? lookup_next.fingerprint : insert_next.fingerprint;
    read_class <= head_lookup ? lookup_next.port_class : insert_next.port_class;
    read_window <= lookup_next.window;
    read_tag <= lookup_next.tag;
    read_prompt <= head_prompt;
  end

  // merge stage
  always_ff @(posedge clk) begin
    if (clear) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_op <= read_op;
    merge_row <= read_row;
    merge_fp <= read_fp;
    merge_class <= read_class;
    merge_window <= read_window;
    merge_tag <= read_tag;
    merge_prompt <= read_prompt;
  end

  // a row whose earlier read-modify-write is not yet written when the array returns it is
  // taken from that merged copy, nearest first, so no request of the row waits
  assign forward_near = merge_valid && merge_op != OP_LOOKUP && merge_row == read_row;
  assign forward_far = write_valid && write_op != OP_LOOKUP && write_row == read_row;

  assign row_early = forward_far ? write_data : ram_rdata;
  assign row_in = forward_near ? merged : row_early;

  // way ages are taken one stage early, against the epoch that the merge will use, and for
  // the nearer forwarded row they follow from the previous merge, so its late take only
  // drives a multiplexer
  assign epoch_step = epoch - epoch_now;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (!forward_near) begin
        age_in[w] = epoch - row_early[w].epoch;
      end else if (merge_op == OP_SWEEP && free[w]) begin
        age_in[w] = epoch;
      end else if (merge_op != OP_SWEEP && take[w]) begin
        age_in[w] = epoch_step;
      end else begin
        age_in[w] = merge_age[w] + epoch_step;
      end
    end
  end

  rrm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid || ram_test),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    merge_data <= row_in;
    merge_age <= age_in;
  end

  assign read_data = merge_data;

  // bucket merge
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      free[w] = !merge_data[w].valid || merge_age[w] == AGE_EXPIRED;
      match[w] = merge_data[w].valid && merge_data[w].fingerprint == merge_fp && merge_data[w].port_class == merge_class;
      young[w] = merge_age[w] <= merge_window && merge_age[w] != AGE_EXPIRED;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      oldest[w] = 1'b1;
      for (int v = 0; v < WAYS; v++) begin
        if (v < w) begin
          oldest[w] = oldest[w] && merge_age[w] > merge_age[v];
        end
        if (v > w) begin
          oldest[w] = oldest[w] && merge_age[w] >= merge_age[v];
        end
      end
    end
  end

  assign replace = match == '0 && free == '0;
  assign hit = (match & young) != '0;
  assign new_way = '{valid: 1'b1, epoch: epoch_now, port_class: merge_class, fingerprint: merge_fp};

  always_comb begin
    if (match != '0) begin
      take = lowest(match);
    end else if (free != '0) begin
      take = lowest(free);
    end else begin
      take = oldest;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (merge_op == OP_SWEEP) begin
        merged[w] = free[w] ? '0 : merge_data[w];
      end else begin
        merged[w] = take[w] ? new_way : merge_data[w];
      end
    end
  end

  // write stage
  assign merge_modify = merge_valid && merge_op != OP_LOOKUP;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_valid <= 1'b0;
      result_valid <= 1'b0;
      replaced <= 1'b0;
    end else begin
      write_valid <= merge_valid;
      result_valid <= merge_valid && merge_op == OP_LOOKUP;
      replaced <= merge_valid && merge_op == OP_INSERT && replace;
    end
  end

  always_ff @(posedge clk) begin
    write_op <= merge_op;
    write_row <= merge_row;
    result_tag <= merge_tag;
    result_prompt <= merge_prompt;
    result_hit <= hit;
  end

  rrm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (merge_modify),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= merged;
  end

endmodule
