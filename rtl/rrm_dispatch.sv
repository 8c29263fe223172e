module rrm_dispatch
  import rrm_pkg::*;
#(
  parameter bit READY_AHEAD = 0
) (
  input  logic                                clk,
  input  logic                                clear,
  input  logic                                key_valid,
  input  logic [SHARDS-1:0][BANKS-1:0]        key_select,
  input  logic [7:0]                          key_row,
  input  logic [FP_BITS-1:0]                  key_fp,
  input  logic [CLASS_BITS-1:0]               key_class,
  input  logic                                policy_protect,
  input  logic [2:0]                          policy_window,
  input  logic [1:0]                          policy_action,
  input  logic [TAG_BITS-1:0]                 decide_tag,
  input  logic                                monitor,
  output logic                                decide_valid,
  output logic                                decide_lookup,
  output logic [CLASS_BITS-1:0]               decide_class,
  output logic [1:0]                          decide_action,
  output logic [SHARDS-1:0]                   request_valid,
  output logic [SHARDS-1:0][BANK_BITS-1:0]    request_bank,
  output logic [SHARDS-1:0][7:0]              request_row,
  output logic [SHARDS-1:0][FP_BITS-1:0]      request_fp,
  output logic [SHARDS-1:0][CLASS_BITS-1:0]   request_class,
  output logic [SHARDS-1:0][2:0]              request_window,
  output logic [SHARDS-1:0][TAG_BITS-1:0]     request_tag,
  input  logic [SHARDS-1:0][BANKS-1:0]        credit,
  output logic                                credits_ok
);

  localparam int CREDITS = 8;
  localparam int CREDIT_BITS = 4;
  localparam int READY_CREDITS = READY_AHEAD ? 5 : 4;

  logic                                       check_valid;
  logic [SHARDS-1:0][BANKS-1:0]               check_select;
  logic [7:0]                                 check_row;
  logic [FP_BITS-1:0]                         check_fp;
  logic [CLASS_BITS-1:0]                      check_class;
  logic [SHARDS-1:0]                          check_shard;
  logic [BANKS-1:0]                           check_bank;
  logic [BANK_BITS-1:0]                       check_bank_index;
  logic                                       check_lookup;
  logic                                       result_valid;
  logic                                       result_lookup;
  logic [CLASS_BITS-1:0]                      result_class;
  logic [1:0]                                 result_action;
  logic [2:0]                                 check_window;
  logic                                       hub_valid;
  logic [SHARDS-1:0]                          hub_shard;
  logic [BANK_BITS-1:0]                       hub_bank;
  logic [7:0]                                 hub_row;
  logic [FP_BITS-1:0]                         hub_fp;
  logic [CLASS_BITS-1:0]                      hub_class;
  logic [2:0]                                 hub_window;
  logic [TAG_BITS-1:0]                        hub_tag;
  logic [SHARDS-1:0][BANKS-1:0]               unsent_select;
  logic [SHARDS-1:0][BANKS-1:0]               refund;
  logic [SHARDS-1:0][BANKS-1:0]               credit_q;
  logic [SHARDS-1:0][BANKS-1:0][CREDIT_BITS-1:0] free;
  logic [SHARDS-1:0][BANKS-1:0][CREDIT_BITS-1:0] free_next;
  logic [SHARDS-1:0][BANKS-1:0]               bank_ok;

  // hash result, one cycle to meet the policy word
  always_ff @(posedge clk) begin
    if (clear) begin
      check_valid <= 1'b0;
      check_select <= '0;
    end else begin
      check_valid <= key_valid;
      check_select <= key_select;
    end
  end

  always_ff @(posedge clk) begin
    check_row <= key_row;
    check_fp <= key_fp;
    check_class <= key_class;
  end

  // protection check
  assign check_lookup = check_valid & (check_class != '0) & policy_protect;
  assign check_window = (policy_window == 3'd7) ? 3'd6 : policy_window;

  always_comb begin
    check_shard = '0;
    check_bank = '0;
    for (int s = 0; s < SHARDS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        check_shard[s] = check_shard[s] | check_select[s][b];
        check_bank[b] = check_bank[b] | check_select[s][b];
      end
    end
  end

  always_comb begin
    check_bank_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      check_bank_index = check_bank_index | (check_bank[b] ? BANK_BITS'(b) : '0);
    end
  end

  // decision, registered twice for the reorder buffer, which fills a slot two cycles after
  // the check to meet the configuration answers
  always_ff @(posedge clk) begin
    if (clear) begin
      result_valid <= 1'b0;
      result_lookup <= 1'b0;
      decide_valid <= 1'b0;
      decide_lookup <= 1'b0;
    end else begin
      result_valid <= check_valid;
      result_lookup <= check_lookup;
      decide_valid <= result_valid;
      decide_lookup <= result_lookup;
    end
  end

  always_ff @(posedge clk) begin
    result_class <= check_class;
    result_action <= policy_action;
    decide_class <= result_class;
    // monitor mode turns a drop (1) into pass-and-mark (3)
    decide_action <= {result_action[1] | (monitor & result_action[0]), result_action[0]};
  end

  // hub register
  always_ff @(posedge clk) begin
    if (clear) begin
      hub_valid <= 1'b0;
    end else begin
      hub_valid <= check_lookup;
    end
  end

  always_ff @(posedge clk) begin
    hub_shard <= check_shard;
    hub_bank <= check_bank_index;
    hub_row <= check_row;
    hub_fp <= check_fp;
    hub_class <= check_class;
    hub_window <= check_window;
    hub_tag <= decide_tag;
  end

  // corner registers, one set per shard
  always_ff @(posedge clk) begin
    if (clear) begin
      request_valid <= '0;
    end else begin
      for (int s = 0; s < SHARDS; s++) begin
        request_valid[s] <= hub_valid & hub_shard[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SHARDS; s++) begin
      request_bank[s] <= hub_bank;
      request_row[s] <= hub_row;
      request_fp[s] <= hub_fp;
      request_class[s] <= hub_class;
      request_window[s] <= hub_window;
      request_tag[s] <= hub_tag;
    end
  end

  // credits: a key is charged from the hash's registered one-hot; a key that is not sent is
  // refunded two cycles after its check, from registered terms only
  always_ff @(posedge clk) begin
    if (clear) begin
      unsent_select <= '0;
      refund <= '0;
      credit_q <= '0;
    end else begin
      unsent_select <= check_select;
      refund <= (result_valid & !result_lookup) ? unsent_select : '0;
      credit_q <= credit;
    end
  end

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        free_next[s][b] = free[s][b] - CREDIT_BITS'(key_select[s][b]) + CREDIT_BITS'(refund[s][b]) + CREDIT_BITS'(credit_q[s][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SHARDS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (clear) begin
          free[s][b] <= CREDIT_BITS'(CREDITS);
        end else begin
          free[s][b] <= free_next[s][b];
        end
      end
    end
  end

  // ready from a register of the port: the counters after this cycle's update see every key
  // accepted four or more cycles before the ready register takes them, so READY_CREDITS covers
  // the four after it and the one that ready admits
  if (READY_AHEAD) begin : g_ahead
    logic [SHARDS-1:0][BANKS-1:0][6:3] free_least;

    // registered thresholds around READY_CREDITS, picked by this cycle's change, so that no
    // adder lies on the ready path
    always_ff @(posedge clk) begin
      for (int s = 0; s < SHARDS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          for (int k = 3; k <= 6; k++) begin
            if (clear) begin
              free_least[s][b][k] <= 1'b1;
            end else begin
              free_least[s][b][k] <= free_next[s][b] >= CREDIT_BITS'(k);
            end
          end
        end
      end
    end

    always_comb begin
      for (int s = 0; s < SHARDS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          case ({key_select[s][b], refund[s][b], credit_q[s][b]})
            3'b011: bank_ok[s][b] = free_least[s][b][READY_CREDITS - 2];
            3'b001, 3'b010, 3'b111: bank_ok[s][b] = free_least[s][b][READY_CREDITS - 1];
            3'b000, 3'b101, 3'b110: bank_ok[s][b] = free_least[s][b][READY_CREDITS];
            default: bank_ok[s][b] = free_least[s][b][READY_CREDITS + 1];
          endcase
        end
      end
    end

  // ready from the counters and the key charged in this cycle: they see every key accepted
  // three or more cycles before, so READY_CREDITS covers the three after it and the one that
  // ready admits
  end else begin : g_current
    logic [SHARDS-1:0][BANKS-1:0] free_four;
    logic [SHARDS-1:0][BANKS-1:0] free_five;

    always_ff @(posedge clk) begin
      for (int s = 0; s < SHARDS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (clear) begin
            free_four[s][b] <= 1'b1;
            free_five[s][b] <= 1'b1;
          end else begin
            free_four[s][b] <= free_next[s][b] >= CREDIT_BITS'(READY_CREDITS);
            free_five[s][b] <= free_next[s][b] >= CREDIT_BITS'(READY_CREDITS + 1);
          end
        end
      end
    end

    always_comb begin
      for (int s = 0; s < SHARDS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          bank_ok[s][b] = key_select[s][b] ? free_five[s][b] : free_four[s][b];
        end
      end
    end
  end

  assign credits_ok = &bank_ok;

endmodule
