module rrm_rob
  import rrm_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               clear,
  input  logic                               test_enable,
  input  logic                               alloc_valid,
  input  logic [15:0]                        alloc_handle,
  output logic [TAG_BITS-1:0]                decide_tag,
  output logic                               space_ok,
  input  logic                               key_valid,
  input  logic                               key_lookup,
  input  logic [CLASS_BITS-1:0]              key_class,
  input  logic [1:0]                         key_action,
  input  logic                               answer_valid,
  input  logic                               answer_counter,
  input  logic [31:0]                        answer_word,
  input  logic [SHARDS-1:0]                  result_valid,
  input  logic [SHARDS-1:0][TAG_BITS-1:0]    result_tag,
  input  logic [SHARDS-1:0]                  result_hit,
  input  logic [SHARDS-1:0]                  evict,
  input  logic [1:0]                         ecc_event,
  input  logic                               out_space,
  output logic                               retire_valid,
  output logic [31:0]                        retire_word
);

  localparam int COUNTERS = 8;
  localparam int LEVEL_BITS = TAG_BITS + 1;
  localparam int LAST_READY_LEVEL = ROB_SLOTS - 4;

  // slot kinds
  localparam logic [1:0] SLOT_BYPASS = 2'd0;
  localparam logic [1:0] SLOT_LOOKUP = 2'd1;
  localparam logic [1:0] SLOT_ANSWER = 2'd2;
  localparam logic [1:0] SLOT_COUNTER = 2'd3;

  logic [TAG_BITS-1:0]                tail;
  logic [ROB_SLOTS-1:0]               head;
  logic [ROB_SLOTS-1:0]               head_for_low;
  logic [ROB_SLOTS-1:0]               head_for_high;
  logic [TAG_BITS-1:0]                head_index;
  logic [LEVEL_BITS-1:0]              level;
  logic [LEVEL_BITS-1:0]              level_up;
  logic [LEVEL_BITS-1:0]              level_down;
  logic [TAG_BITS-1:0]                tag_c2;
  logic [TAG_BITS-1:0]                tag_c3;
  logic [TAG_BITS-1:0]                tag_c5;
  logic [TAG_BITS-1:0]                fill_tag;
  logic [ROB_SLOTS-1:0]               slot_done;
  logic [ROB_SLOTS-1:0]               slot_hit;
  logic [ROB_SLOTS-1:0][15:0]         slot_low;
  logic [ROB_SLOTS-1:0][15:0]         slot_high;
  logic [ROB_SLOTS-1:0][1:0]          slot_kind;
  logic                               fill_valid;
  logic [1:0]                         fill_kind;
  logic [15:0]                        fill_high;
  logic [SHARDS-1:0]                  result_valid_q;
  logic [SHARDS-1:0][TAG_BITS-1:0]    result_tag_q;
  logic [SHARDS-1:0]                  result_hit_q;
  logic [ROB_SLOTS-1:0]               result_set;
  logic [ROB_SLOTS-1:0]               result_hit_set;
  logic                               head_done;
  logic                               head_hit;
  logic                               result_at_head;
  logic                               result_hit_at_head;
  logic [15:0]                        head_low;
  logic [15:0]                        head_high;
  logic [1:0]                         head_kind;
  logic                               sample_armed;
  logic [3:0]                         sample_index;
  logic                               sample_ok;
  logic [15:0]                        sample_half;
  logic [15:0]                        sample_high;
  logic [CLASS_BITS-1:0]              head_class;
  logic [1:0]                         head_action;
  logic [2:0]                         read_counter;
  logic                               read_high;
  logic [31:0]                        read_value;
  logic [15:0]                        read_half;
  logic [COUNTERS-1:0][31:0]          count;
  logic [COUNTERS-1:0][15:0]          saved_high;
  logic [COUNTERS-1:0]                saved_valid;
  logic                               event_verdict;
  logic                               event_bypass;
  logic                               event_hit;
  logic                               event_miss;
  logic                               event_drop;
  logic                               event_mark;
  logic [SHARDS-1:0]                  evict_q;
  logic [1:0]                         ecc_q;
  logic [2:0]                         evict_total;
  logic [1:0]                         ecc_total;
  logic                               retire_verdict;
  logic                               retire_lookup;
  logic                               retire_miss;

  // allocation at the port register, in order; the check stage is three cycles behind and
  // the fill two more
  always_ff @(posedge clk) begin
    tag_c2 <= tail;
    tag_c3 <= tag_c2;
    decide_tag <= tag_c3;
    tag_c5 <= decide_tag;
    fill_tag <= tag_c5;
  end

  // The head pointer is one-hot and the level has its neighbours ready, so retiring drives
  // only selects. The pointer has copies for the two halves of the slot word, to spread its
  // load.
  assign level_up = level + 1'b1;
  assign level_down = level - 1'b1;

  always_ff @(posedge clk) begin
    if (clear) begin
      tail <= '0;
      head <= ROB_SLOTS'(1);
      head_for_low <= ROB_SLOTS'(1);
      head_for_high <= ROB_SLOTS'(1);
      head_index <= '0;
      level <= '0;
    end else begin
      tail <= tail + TAG_BITS'(alloc_valid);
      if (retire_valid) begin
        head <= {head[ROB_SLOTS-2:0], head[ROB_SLOTS-1]};
        head_for_low <= {head_for_low[ROB_SLOTS-2:0], head_for_low[ROB_SLOTS-1]};
        head_for_high <= {head_for_high[ROB_SLOTS-2:0], head_for_high[ROB_SLOTS-1]};
        head_index <= head_index + 1'b1;
      end
      case ({alloc_valid, retire_valid})
        2'b10: level <= level_up;
        2'b01: level <= level_down;
        default: level <= level;
      endcase
    end
  end

  assign space_ok = level <= LEVEL_BITS'(LAST_READY_LEVEL);

  // decision stage fill
  assign fill_valid = key_valid | answer_valid;
  assign fill_kind = key_valid ? (key_lookup ? SLOT_LOOKUP : SLOT_BYPASS) : (answer_counter ? SLOT_COUNTER : SLOT_ANSWER);
  assign fill_high = key_valid ? {10'd0, key_class, key_action} : answer_word[31:16];

  // shard results through the return corner register
  always_ff @(posedge clk) begin
    if (clear) begin
      result_valid_q <= '0;
    end else begin
      result_valid_q <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_tag_q <= result_tag;
    result_hit_q <= result_hit;
  end

  always_comb begin
    result_set = '0;
    result_hit_set = '0;
    for (int s = 0; s < SHARDS; s++) begin
      for (int i = 0; i < ROB_SLOTS; i++) begin
        if (result_valid_q[s] && (result_tag_q[s] == TAG_BITS'(i))) begin
          result_set[i] = 1'b1;
          result_hit_set[i] = result_hit_q[s];
        end
      end
    end
  end

  // slots
  for (genvar i = 0; i < ROB_SLOTS; i++) begin : g_slot
    logic alloc_here;
    logic fill_here;
    logic retire_here;
    logic        low_clk;
    logic        high_clk;
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic [1:0]  kind_q;

    assign alloc_here = alloc_valid & (tail == TAG_BITS'(i));
    assign fill_here = fill_valid & (fill_tag == TAG_BITS'(i));
    assign retire_here = retire_valid & head[i];

    rrm_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (alloc_here | (answer_valid & fill_here)),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    rrm_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (fill_here),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= alloc_here ? alloc_handle : answer_word[15:0];
    end

    always_ff @(posedge high_clk) begin
      high_q <= fill_high;
      kind_q <= fill_kind;
    end

    assign slot_low[i] = low_q;
    assign slot_high[i] = high_q;
    assign slot_kind[i] = kind_q;

    always_ff @(posedge clk) begin
      if (clear) begin
        slot_done[i] <= 1'b0;
        slot_hit[i] <= 1'b0;
      end else begin
        if (retire_here) begin
          slot_done[i] <= 1'b0;
        end else if (fill_here) begin
          slot_done[i] <= !(key_valid & key_lookup);
        end else if (result_set[i]) begin
          slot_done[i] <= 1'b1;
        end
        if (fill_here) begin
          slot_hit[i] <= 1'b0;
        end else if (result_set[i]) begin
          slot_hit[i] <= result_hit_set[i];
        end
      end
    end
  end

  // a result for the head slot retires in the cycle that it arrives, ahead of its slot
  always_comb begin
    result_at_head = 1'b0;
    result_hit_at_head = 1'b0;
    for (int s = 0; s < SHARDS; s++) begin
      if (result_valid_q[s] && (result_tag_q[s] == head_index)) begin
        result_at_head = 1'b1;
        result_hit_at_head = result_hit_q[s];
      end
    end
  end

  // head of the buffer
  always_comb begin
    head_done = result_at_head;
    head_hit = result_hit_at_head;
    head_low = '0;
    head_high = '0;
    head_kind = '0;
    for (int i = 0; i < ROB_SLOTS; i++) begin
      head_done = head_done | (head[i] & slot_done[i]);
      head_hit = head_hit | (head[i] & slot_hit[i]);
      head_low = head_low | (head_for_low[i] ? slot_low[i] : '0);
      head_high = head_high | (head_for_high[i] ? slot_high[i] : '0);
      head_kind = head_kind | (head[i] ? slot_kind[i] : '0);
    end
  end
  assign head_class = head_high[5:2];
  assign head_action = head_high[1:0];

  // A counter read takes its index from the head in one cycle, samples the counter in the next
  // and retires in a later one, so that the counter select stays off the retire path. By the
  // sample every earlier verdict has been counted, because the read was already at the head.
  always_ff @(posedge clk) begin
    if (clear) begin
      sample_armed <= 1'b0;
      sample_ok <= 1'b0;
    end else begin
      sample_armed <= head_done & (head_kind == SLOT_COUNTER) & !retire_valid;
      sample_ok <= sample_armed & !retire_valid;
    end
  end

  assign read_counter = sample_index[3:1];
  assign read_high = sample_index[0];
  assign read_value = count[read_counter];
  assign read_half = read_high ? (saved_valid[read_counter] ? saved_high[read_counter] : read_value[31:16]) : read_value[15:0];

  always_ff @(posedge clk) begin
    sample_index <= head_low[3:0];
    sample_half <= read_half;
    sample_high <= read_value[31:16];
  end

  assign retire_valid = head_done & out_space & ((head_kind != SLOT_COUNTER) | sample_ok);

  always_comb begin
    case (head_kind)
      SLOT_BYPASS: retire_word = {WORD_VERDICT, 6'd0, 1'b0, 1'b0, head_class, 2'd0, head_low};
      SLOT_LOOKUP: retire_word = {WORD_VERDICT, 6'd0, 1'b1, head_hit, head_class, head_hit ? 2'd0 : head_action, head_low};
      SLOT_ANSWER: retire_word = {head_high, head_low};
      default: retire_word = {WORD_DONE, 14'd0, sample_half};
    endcase
  end

  // counters
  assign retire_verdict = retire_valid & ((head_kind == SLOT_BYPASS) | (head_kind == SLOT_LOOKUP));
  assign retire_lookup = retire_valid & (head_kind == SLOT_LOOKUP);
  assign retire_miss = retire_lookup & !head_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_verdict <= 1'b0;
      event_bypass <= 1'b0;
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_drop <= 1'b0;
      event_mark <= 1'b0;
      evict_q <= '0;
      ecc_q <= '0;
    end else begin
      event_verdict <= retire_verdict;
      event_bypass <= retire_valid & (head_kind == SLOT_BYPASS);
      event_hit <= retire_lookup & head_hit;
      event_miss <= retire_miss;
      event_drop <= retire_miss & (head_action == 2'd1);
      event_mark <= retire_miss & (head_action == 2'd3);
      evict_q <= evict;
      ecc_q <= ecc_event;
    end
  end

  assign evict_total = 3'(evict_q[0]) + 3'(evict_q[1]) + 3'(evict_q[2]) + 3'(evict_q[3]);
  assign ecc_total = 2'(ecc_q[0]) + 2'(ecc_q[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count[0] <= count[0] + 32'(event_verdict);
      count[1] <= count[1] + 32'(event_bypass);
      count[2] <= count[2] + 32'(event_hit);
      count[3] <= count[3] + 32'(event_miss);
      count[4] <= count[4] + 32'(event_drop);
      count[5] <= count[5] + 32'(event_mark);
      count[6] <= count[6] + 32'(evict_total);
      count[7] <= count[7] + 32'(ecc_total);
    end
  end

  // high half saved by a low-half read
  always_ff @(posedge clk) begin
    if (reset) begin
      saved_high <= '0;
      saved_valid <= '0;
    end else if (retire_valid && (head_kind == SLOT_COUNTER)) begin
      if (read_high) begin
        saved_valid[read_counter] <= 1'b0;
      end else begin
        saved_high[read_counter] <= sample_high;
        saved_valid[read_counter] <= 1'b1;
      end
    end
  end

endmodule
