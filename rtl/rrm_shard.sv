module rrm_shard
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

  output logic [BANKS-1:0]          ins_credit,
  output logic [BANKS-1:0]          lkp_credit,

  output logic                      res_valid,
  output logic [TAG_BITS-1:0]       res_tag,
  output logic                      res_hit,
  output logic                      evict,

  input  logic [EPOCH_BITS-1:0]     epoch,
  input  logic [EPOCH_BITS-1:0]     sweep_interval,

  input  logic                      bist_run,
  output logic                      bist_done,
  output logic [BANKS-1:0]          bist_fail,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SHARD_CHAINS-1:0]   scan_in,
  output logic [SHARD_CHAINS-1:0]   scan_out
);

  logic                           test_enable;
  logic                           rst;
  logic [BANKS-1:0]               insert_push;
  logic [ROW_INDEX_BITS-1:0]      insert_row;
  logic [FP_BITS-1:0]             insert_fp;
  logic [CLASS_BITS-1:0]          insert_class;
  logic [BANKS-1:0]               lookup_push;
  logic [ROW_INDEX_BITS-1:0]      lookup_row;
  logic [FP_BITS-1:0]             lookup_fp;
  logic [CLASS_BITS-1:0]          lookup_class;
  logic [WINDOW_BITS-1:0]         lookup_window;
  logic [TAG_BITS-1:0]            lookup_tag;
  logic [EPOCH_BITS-1:0]          epoch_in;
  logic [EPOCH_BITS-1:0]          interval_in;
  logic                           bist_in;

  logic                           bank_clear;
  logic                           ram_test;
  logic                           ram_test_ce;
  logic                           ram_test_we;
  logic [ROW_INDEX_BITS-1:0]      ram_test_addr;
  logic                           ram_test_bit;

  logic [BANKS-1:0]               insert_issue;
  logic [BANKS-1:0]               lookup_issue;
  logic [BANKS-1:0]               result_valid;
  logic [BANKS-1:0][TAG_BITS-1:0] result_tag;
  logic [BANKS-1:0]               result_hit;
  logic [BANKS-1:0]               result_prompt;
  logic [BANKS-1:0]               result_pop;
  logic [BANKS-1:0]               replaced;
  logic [BANKS-1:0][ROW_BITS-1:0] read_data;

  assign test_enable = scan_en || test_mode;

  rrm_shard_in u_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .ins_valid      (ins_valid),
    .ins_bank       (ins_bank),
    .ins_row        (ins_row),
    .ins_fp         (ins_fp),
    .ins_class      (ins_class),
    .lkp_valid      (lkp_valid),
    .lkp_bank       (lkp_bank),
    .lkp_row        (lkp_row),
    .lkp_fp         (lkp_fp),
    .lkp_class      (lkp_class),
    .lkp_window     (lkp_window),
    .lkp_tag        (lkp_tag),
    .epoch          (epoch),
    .sweep_interval (sweep_interval),
    .bist_run       (bist_run),
    .rst            (rst),
    .insert_push    (insert_push),
    .insert_row     (insert_row),
    .insert_fp      (insert_fp),
    .insert_class   (insert_class),
    .lookup_push    (lookup_push),
    .lookup_row     (lookup_row),
    .lookup_fp      (lookup_fp),
    .lookup_class   (lookup_class),
    .lookup_window  (lookup_window),
    .lookup_tag     (lookup_tag),
    .epoch_in       (epoch_in),
    .interval_in    (interval_in),
    .bist_in        (bist_in)
  );

  rrm_shard_bist u_bist (
    .clk           (clk),
    .rst           (rst),
    .bist_run      (bist_in),
    .read_data     (read_data),
    .bank_clear    (bank_clear),
    .ram_test      (ram_test),
    .ram_test_ce   (ram_test_ce),
    .ram_test_we   (ram_test_we),
    .ram_test_addr (ram_test_addr),
    .ram_test_bit  (ram_test_bit),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rrm_bank u_bank (
      .clk            (clk),
      .clear          (bank_clear),
      .test_enable    (test_enable),
      .insert_push    (insert_push[b]),
      .insert_row     (insert_row),
      .insert_fp      (insert_fp),
      .insert_class   (insert_class),
      .lookup_push    (lookup_push[b]),
      .lookup_row     (lookup_row),
      .lookup_fp      (lookup_fp),
      .lookup_class   (lookup_class),
      .lookup_window  (lookup_window),
      .lookup_tag     (lookup_tag),
      .epoch          (epoch_in),
      .sweep_interval (interval_in),
      .insert_issue   (insert_issue[b]),
      .lookup_issue   (lookup_issue[b]),
      .result_valid   (result_valid[b]),
      .result_tag     (result_tag[b]),
      .result_hit     (result_hit[b]),
      .result_prompt  (result_prompt[b]),
      .result_pop     (result_pop[b]),
      .replaced       (replaced[b]),
      .ram_test       (ram_test),
      .ram_test_ce    (ram_test_ce),
      .ram_test_we    (ram_test_we),
      .ram_test_addr  (ram_test_addr),
      .ram_test_wdata ({ROW_BITS{ram_test_bit}}),
      .read_data      (read_data[b])
    );
  end

  rrm_shard_out u_out (
    .clk           (clk),
    .clear         (bank_clear),
    .insert_issue  (insert_issue),
    .lookup_issue  (lookup_issue),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_hit    (result_hit),
    .result_prompt (result_prompt),
    .replaced      (replaced),
    .result_pop    (result_pop),
    .ins_credit    (ins_credit),
    .lkp_credit    (lkp_credit),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_hit       (res_hit),
    .evict         (evict)
  );

  // each chain is empty here, and scan stitching later places the shard flops in front of
  // its lockup latch
  for (genvar j = 0; j < SHARD_CHAINS; j++) begin : g_chain
    rrm_lockup u_lockup (
      .clk (clk),
      .d   (scan_in[j]),
      .q   (scan_out[j])
    );
  end

endmodule
