module rrm_shard_out
  import rrm_pkg::*;
(
  input  logic                           clk,
  input  logic                           clear,
  input  logic [BANKS-1:0]               insert_issue,
  input  logic [BANKS-1:0]               lookup_issue,
  input  logic [BANKS-1:0]               result_valid,
  input  logic [BANKS-1:0][TAG_BITS-1:0] result_tag,
  input  logic [BANKS-1:0]               result_hit,
  input  logic [BANKS-1:0]               result_prompt,
  input  logic [BANKS-1:0]               replaced,
  output logic [BANKS-1:0]               result_pop,

  output logic [BANKS-1:0]               ins_credit,
  output logic [BANKS-1:0]               lkp_credit,
  output logic                           res_valid,
  output logic [TAG_BITS-1:0]            res_tag,
  output logic                           res_hit,
  output logic                           evict
);

  localparam int SLOT_BITS = $clog2(RESULT_SLOTS);
  localparam int COUNT_BITS = 8;

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic                hit;
  } result_t;

  function automatic logic [BANKS-1:0] lowest(input logic [BANKS-1:0] banks);
    logic [BANKS-1:0] first;
    logic             seen;
    first = '0;
    seen = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      first[b] = banks[b] && !seen;
      seen = seen || banks[b];
    end
    return first;
  endfunction

  logic [BANKS-1:0]     request;
  logic [BANKS-1:0]     held;
  logic [BANKS-1:0]     fresh;
  result_t              candidate [BANKS];
  logic [BANKS-1:0]     above_last;
  logic [BANKS-1:0]     rotated;
  logic [BANKS-1:0]     grant;
  logic [BANK_BITS-1:0] last_grant;
  logic [BANK_BITS-1:0] granted;
  result_t              selected;
  logic [COUNT_BITS-1:0] pending;
  logic [COUNT_BITS-1:0] arriving;

  // credit returns
  always_ff @(posedge clk) begin
    if (clear) begin
      ins_credit <= '0;
      lkp_credit <= '0;
    end else begin
      ins_credit <= insert_issue;
      lkp_credit <= lookup_issue;
    end
  end

  // result buffer per bank, bypassed when empty
  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    result_t               slots [RESULT_SLOTS];
    logic [SLOT_BITS-1:0]  head;
    logic [SLOT_BITS-1:0]  tail;
    logic [SLOT_BITS:0]    count;
    logic                  waiting;
    logic                  push;
    logic                  take;
    logic                  head_prompt;
    result_t               incoming;

    assign incoming = '{tag: result_tag[b], hit: result_hit[b]};
    assign waiting = count != '0;
    assign request[b] = waiting || result_valid[b];
    assign held[b] = waiting && head_prompt;
    assign fresh[b] = !waiting && result_valid[b] && result_prompt[b];
    assign candidate[b] = waiting ? slots[head] : incoming;
    assign push = result_valid[b] && (waiting || !grant[b]);
    assign take = grant[b] && waiting;

    always_ff @(posedge clk) begin
      if (push) begin
        slots[tail] <= incoming;
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        head <= '0;
        tail <= '0;
        count <= '0;
      end else begin
        if (push) begin
          tail <= tail + SLOT_BITS'(1);
        end
        if (take) begin
          head <= head + SLOT_BITS'(1);
        end
        count <= count + (SLOT_BITS + 1)'(push) - (SLOT_BITS + 1)'(take);
      end
    end

    // a prompt result that lost its first cycle waits at the head
    always_ff @(posedge clk) begin
      if (clear) begin
        head_prompt <= 1'b0;
      end else if (push && !waiting) begin
        head_prompt <= result_prompt[b];
      end else if (take) begin
        head_prompt <= 1'b0;
      end
    end
  end

  // round robin
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      above_last[b] = BANK_BITS'(b) > last_grant;
    end
  end

  always_comb begin
    if ((request & above_last) != '0) begin
      rotated = lowest(request & above_last);
    end else begin
      rotated = lowest(request);
    end
  end

  // Prompt results, whose lookups waited at most one cycle in the bank queue, go ahead of the
  // round robin, and one held from the last cycle goes first. The ingress pipe brings at most
  // one lookup a cycle to the shard, so no more than two prompt results meet, and none waits
  // more than one cycle here whatever the other banks hold.
  always_comb begin
    if (held != '0) begin
      grant = lowest(held);
    end else if (fresh != '0) begin
      grant = lowest(fresh);
    end else begin
      grant = rotated;
    end
  end

  always_comb begin
    granted = '0;
    selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        granted = BANK_BITS'(b);
        selected = candidate[b];
      end
    end
  end

  assign result_pop = grant;

  always_ff @(posedge clk) begin
    if (clear) begin
      res_valid <= 1'b0;
      last_grant <= '0;
    end else begin
      res_valid <= request != '0;
      if (request != '0 && held == '0 && fresh == '0) begin
        last_grant <= granted;
      end
    end
  end

  always_ff @(posedge clk) begin
    res_tag <= selected.tag;
    res_hit <= selected.hit;
  end

  // replacement count
  always_comb begin
    arriving = '0;
    for (int b = 0; b < BANKS; b++) begin
      arriving = arriving + COUNT_BITS'(replaced[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pending <= '0;
      evict <= 1'b0;
    end else begin
      pending <= pending + arriving - COUNT_BITS'(pending != '0);
      evict <= pending != '0;
    end
  end

endmodule
