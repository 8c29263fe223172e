module rrm_shard_in
  import rrm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      ins_valid,
  input  logic [BANK_BITS-1:0]      ins_bank,
  input  logic [ROW_INDEX_BITS-1:0] ins_row,
  input  logic [FP_BITS-1:0]        ins_fp,
  input  logic [CLASS_BITS-1:0]     ins_class,
  input  logic                      lkp_valid,
  input  logic [BANK_BITS-1:0]      lkp_bank,
  input  logic [ROW_INDEX_BITS-1:0] lkp_row,
  input  logic [FP_BITS-1:0]        lkp_fp,
  input  logic [CLASS_BITS-1:0]     lkp_class,
  input  logic [WINDOW_BITS-1:0]    lkp_window,
  input  logic [TAG_BITS-1:0]       lkp_tag,
  input  logic [EPOCH_BITS-1:0]     epoch,
  input  logic [EPOCH_BITS-1:0]     sweep_interval,
  input  logic                      bist_run,

  output logic                      rst,
  output logic [BANKS-1:0]          insert_push,
  output logic [ROW_INDEX_BITS-1:0] insert_row,
  output logic [FP_BITS-1:0]        insert_fp,
  output logic [CLASS_BITS-1:0]     insert_class,
  output logic [BANKS-1:0]          lookup_push,
  output logic [ROW_INDEX_BITS-1:0] lookup_row,
  output logic [FP_BITS-1:0]        lookup_fp,
  output logic [CLASS_BITS-1:0]     lookup_class,
  output logic [WINDOW_BITS-1:0]    lookup_window,
  output logic [TAG_BITS-1:0]       lookup_tag,
  output logic [EPOCH_BITS-1:0]     epoch_in,
  output logic [EPOCH_BITS-1:0]     interval_in,
  output logic                      bist_in
);

  logic                 insert_valid;
  logic [BANK_BITS-1:0] insert_bank;
  logic                 lookup_valid;
  logic [BANK_BITS-1:0] lookup_bank;

  // edge registers
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      insert_valid <= ins_valid;
      lookup_valid <= lkp_valid;
    end
  end

  always_ff @(posedge clk) begin
    insert_bank <= ins_bank;
    insert_row <= ins_row;
    insert_fp <= ins_fp;
    insert_class <= ins_class;
    lookup_bank <= lkp_bank;
    lookup_row <= lkp_row;
    lookup_fp <= lkp_fp;
    lookup_class <= lkp_class;
    lookup_window <= lkp_window;
    lookup_tag <= lkp_tag;
    epoch_in <= epoch;
    interval_in <= sweep_interval;
    bist_in <= bist_run;
  end

  // bank select
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      insert_push[b] = insert_valid && insert_bank == BANK_BITS'(b);
      lookup_push[b] = lookup_valid && lookup_bank == BANK_BITS'(b);
    end
  end

endmodule
