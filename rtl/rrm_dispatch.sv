module rrm_dispatch
  import rrm_pkg::*;
#(
  parameter int POLICY_DELAY = 0
) (
  input  logic                                clk,
  input  logic                                clear,
  input  logic                                key_valid,
  input  logic [1:0]                          key_shard,
  input  logic [BANK_BITS-1:0]                key_bank,
  input  logic [7:0]                          key_row,
  input  logic [FP_BITS-1:0]                  key_fp,
  input  logic [CLASS_BITS-1:0]               key_class,
  input  logic [15:0]                         policy_mask,
  input  logic [2:0]                          policy_window,
  input  logic [1:0]                          policy_action,
  input  logic [TAG_BITS-1:0]                 decide_tag,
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
  localparam int STAGES = POLICY_DELAY + 1;
  localparam int READY_CREDITS = 4;

  logic [STAGES-1:0]                   stage_valid;
  logic [STAGES-1:0][1:0]              stage_shard;
  logic [STAGES-1:0][BANK_BITS-1:0]    stage_bank;
  logic [STAGES-1:0][7:0]              stage_row;
  logic [STAGES-1:0][FP_BITS-1:0]      stage_fp;
  logic [STAGES-1:0][CLASS_BITS-1:0]   stage_class;
  logic [1:0]                          decide_shard;
  logic [BANK_BITS-1:0]                decide_bank;
  logic [2:0]                          decide_window;
  logic                                protect_bit;
  logic                                hub_valid;
  logic [1:0]                          hub_shard;
  logic [BANK_BITS-1:0]                hub_bank;
  logic [7:0]                          hub_row;
  logic [FP_BITS-1:0]                  hub_fp;
  logic [CLASS_BITS-1:0]               hub_class;
  logic [2:0]                          hub_window;
  logic [TAG_BITS-1:0]                 hub_tag;
  logic [SHARDS-1:0][BANKS-1:0]        credit_q;
  logic [SHARDS-1:0][BANKS-1:0][CREDIT_BITS-1:0] free;
  logic [SHARDS-1:0][BANKS-1:0]        bank_ok;
  logic [SHARDS-1:0][BANKS-1:0]        charge;
  logic [SHARDS-1:0][BANKS-1:0]        refund;

  // hash result to the decision stage
  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= key_valid;
      for (int i = 1; i < STAGES; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_shard[0] <= key_shard;
    stage_bank[0] <= key_bank;
    stage_row[0] <= key_row;
    stage_fp[0] <= key_fp;
    stage_class[0] <= key_class;
    for (int i = 1; i < STAGES; i++) begin
      stage_shard[i] <= stage_shard[i-1];
      stage_bank[i] <= stage_bank[i-1];
      stage_row[i] <= stage_row[i-1];
      stage_fp[i] <= stage_fp[i-1];
      stage_class[i] <= stage_class[i-1];
    end
  end

  // protection check
  assign decide_valid = stage_valid[STAGES-1];
  assign decide_shard = stage_shard[STAGES-1];
  assign decide_bank = stage_bank[STAGES-1];
  assign decide_class = stage_class[STAGES-1];
  assign protect_bit = policy_mask[decide_class];
  assign decide_lookup = decide_valid & (decide_class != '0) & protect_bit;
  assign decide_action = policy_action;
  assign decide_window = (policy_window == 3'd7) ? 3'd6 : policy_window;

  // hub register
  always_ff @(posedge clk) begin
    if (clear) begin
      hub_valid <= 1'b0;
    end else begin
      hub_valid <= decide_lookup;
    end
  end

  always_ff @(posedge clk) begin
    hub_shard <= decide_shard;
    hub_bank <= decide_bank;
    hub_row <= stage_row[STAGES-1];
    hub_fp <= stage_fp[STAGES-1];
    hub_class <= decide_class;
    hub_window <= decide_window;
    hub_tag <= decide_tag;
  end

  // corner registers, one set per shard
  always_ff @(posedge clk) begin
    if (clear) begin
      request_valid <= '0;
    end else begin
      for (int s = 0; s < SHARDS; s++) begin
        request_valid[s] <= hub_valid & (hub_shard == 2'(s));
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

  // credits: charged at the hash output, refunded for a key that is not sent
  always_ff @(posedge clk) begin
    if (clear) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit;
    end
  end

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        charge[s][b] = key_valid & (key_shard == 2'(s)) & (key_bank == BANK_BITS'(b));
        refund[s][b] = decide_valid & !decide_lookup & (decide_shard == 2'(s)) & (decide_bank == BANK_BITS'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SHARDS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (clear) begin
          free[s][b] <= CREDIT_BITS'(CREDITS);
        end else begin
          free[s][b] <= free[s][b] - CREDIT_BITS'(charge[s][b]) + CREDIT_BITS'(refund[s][b]) + CREDIT_BITS'(credit_q[s][b]);
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_ok[s][b] = free[s][b] >= CREDIT_BITS'(READY_CREDITS);
      end
    end
  end

  assign credits_ok = &bank_ok;

endmodule
