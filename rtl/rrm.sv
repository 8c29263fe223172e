module rrm
  import rrm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                egr_valid,
  output logic                egr_ready,
  input  logic [KEY_BITS-1:0] egr_key,
  input  logic                ing_valid,
  output logic                ing_ready,
  input  logic [KEY_BITS-1:0] ing_key,
  input  logic [15:0]         ing_handle,
  output logic                vrd_valid,
  input  logic                vrd_ready,
  output logic [31:0]         vrd_data,
  input  logic                tck,
  input  logic                trst_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  input  logic                scan_en,
  input  logic [79:0]         scan_in,
  output logic [79:0]         scan_out
);

  // keys of both pipes reach the shard pins 6 cycles after acceptance, and the shard serves an
  // uncontended key with the epoch of its pins two cycles later, so eight registers give it the
  // epoch of its acceptance cycle
  localparam int EPOCH_DELAY = 8;

  // reset and modes
  logic                                 ready_enable;
  logic                                 logic_reset;
  logic [SHARDS-1:0]                    shard_rst_n;
  logic                                 bist_active;
  logic                                 bist_running;
  logic                                 walk_active;
  logic                                 clear;
  logic                                 test_mode;
  logic                                 test_enable;

  // ingress pipe
  logic                                 ing_port_valid;
  logic [175:0]                         ing_port_key;
  logic [15:0]                          ing_port_handle;
  logic [3:0]                           ing_port_kind;
  logic [15:0]                          ing_port_target;
  logic                                 ing_hash_valid;
  logic [SHARDS-1:0][BANKS-1:0]         ing_hash_select;
  logic [7:0]                           ing_hash_row;
  logic [FP_BITS-1:0]                   ing_hash_fp;
  logic [CLASS_BITS-1:0]                ing_hash_class;
  logic [29:0]                          ing_policy_word;
  logic                                 ing_policy_double;
  logic                                 ing_ecc_event;
  logic                                 ing_protect;
  logic [1:0][38:0]                     ing_ram_rdata;
  logic                                 ing_decide_valid;
  logic                                 ing_decide_lookup;
  logic [CLASS_BITS-1:0]                ing_decide_class;
  logic [1:0]                           ing_decide_action;
  logic [TAG_BITS-1:0]                  decide_tag;
  logic                                 ing_credits_ok;
  logic [SHARDS-1:0]                    lkp_valid;
  logic [SHARDS-1:0][BANK_BITS-1:0]     lkp_bank;
  logic [SHARDS-1:0][7:0]               lkp_row;
  logic [SHARDS-1:0][FP_BITS-1:0]       lkp_fp;
  logic [SHARDS-1:0][CLASS_BITS-1:0]    lkp_class;
  logic [SHARDS-1:0][2:0]               lkp_window;
  logic [SHARDS-1:0][TAG_BITS-1:0]      lkp_tag;

  // egress pipe
  logic                                 egr_port_valid;
  logic [175:0]                         egr_port_key;
  logic                                 egr_hash_valid;
  logic [SHARDS-1:0][BANKS-1:0]         egr_hash_select;
  logic [7:0]                           egr_hash_row;
  logic [FP_BITS-1:0]                   egr_hash_fp;
  logic [CLASS_BITS-1:0]                egr_hash_class;
  logic                                 egr_ecc_event;
  logic                                 egr_protect;
  logic [1:0][38:0]                     egr_ram_rdata;
  logic                                 egr_credits_ok;

  // the egress pipe has no answers and no lookup fields
  // verilator lint_off UNUSEDSIGNAL
  logic [29:0]                          egr_policy_word;
  logic                                 egr_policy_double;
  logic                                 egr_decide_valid;
  logic                                 egr_decide_lookup;
  logic [CLASS_BITS-1:0]                egr_decide_class;
  logic [1:0]                           egr_decide_action;
  logic [SHARDS-1:0][2:0]               ins_window;
  logic [SHARDS-1:0][TAG_BITS-1:0]      ins_tag;
  // verilator lint_on UNUSEDSIGNAL
  logic [SHARDS-1:0]                    ins_valid;
  logic [SHARDS-1:0][BANK_BITS-1:0]     ins_bank;
  logic [SHARDS-1:0][7:0]               ins_row;
  logic [SHARDS-1:0][FP_BITS-1:0]       ins_fp;
  logic [SHARDS-1:0][CLASS_BITS-1:0]    ins_class;

  // configuration
  logic [3:0]                           class_read_index;
  logic [19:0]                          class_read_entry;
  logic [3:0]                           egr_class_index;
  logic [19:0]                          egr_class_entry;
  logic [7:0]                           held_valid;
  logic [7:0][15:0]                     held_port;
  logic                                 answer_valid;
  logic                                 answer_counter;
  logic [31:0]                          answer_word;
  logic                                 ing_write;
  logic [11:0]                          ing_write_customer;
  logic [38:0]                          ing_write_code;
  logic                                 egr_write;
  logic [11:0]                          egr_write_customer;
  logic [38:0]                          egr_write_code;
  logic                                 ing_class_write;
  logic                                 egr_class_write;
  logic [3:0]                           class_write_index;
  logic [15:0]                          ing_class_port;
  logic [CLASS_BITS-1:0]                ing_class_class;
  logic [15:0]                          egr_class_port;
  logic [CLASS_BITS-1:0]                egr_class_class;
  logic [27:0]                          epoch_length;
  logic                                 epoch_restart;
  logic [2:0]                           sweep_interval;
  logic [3:0]                           slot_restart;
  logic [3:0]                           slot_mature;
  logic                                 walk_write;
  logic [10:0]                          walk_addr;
  logic                                 config_hold_ahead;
  logic                                 config_steal;
  logic                                 monitor;
  logic [SHARDS-1:0][EPOCH_BITS-1:0]    shard_epoch;

  // reorder buffer and verdicts
  logic                                 rob_space;
  logic                                 retire_valid;
  logic [31:0]                          retire_word;
  logic                                 verdict_space;

  // shards
  logic [SHARDS-1:0][BANKS-1:0]         ins_credit;
  logic [SHARDS-1:0][BANKS-1:0]         lkp_credit;
  logic [SHARDS-1:0]                    res_valid;
  logic [SHARDS-1:0][TAG_BITS-1:0]      res_tag;
  logic [SHARDS-1:0]                    res_hit;
  logic [SHARDS-1:0]                    evict;
  logic [2:0]                           sweep_hub;
  logic [SHARDS-1:0][2:0]               sweep_corner;
  logic                                 bist_hub;
  logic [SHARDS-1:0]                    bist_corner;
  logic [SHARDS-1:0]                    shard_bist_done;
  logic [SHARDS-1:0][BANKS-1:0]         shard_bist_fail;
  logic [SHARDS-1:0]                    shard_bist_done_q;
  logic [SHARDS-1:0][BANKS-1:0]         shard_bist_fail_q;
  logic [SHARDS-1:0][15:0]              shard_scan_in;
  logic [SHARDS-1:0][15:0]              shard_scan_out;

  // test
  logic                                 test_mode_tck;
  logic                                 serial_tck;
  logic                                 bist_run_tck;
  logic                                 tck_phase;
  logic                                 bist_done;
  logic [MACROS-1:0]                    bist_fail;
  logic                                 ram_bist_sel;
  logic [3:0]                           ram_bist_ce;
  logic [3:0]                           ram_bist_we;
  logic [3:0][10:0]                     ram_bist_addr;
  logic [3:0][38:0]                     ram_bist_wdata;
  logic [3:0][38:0]                     ram_rdata;
  logic [15:0]                          top_chain_head;

  // reset
  rrm_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .ready_enable (ready_enable),
    .logic_reset  (logic_reset),
    .shard_rst_n  (shard_rst_n)
  );

  assign clear = logic_reset | bist_active | walk_active;
  assign test_enable = scan_en | test_mode;

  // ingress pipe
  rrm_ingress_port u_ingress_port (
    .clk          (clk),
    .ready_enable (ready_enable),
    .clear        (clear),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_key      (ing_key),
    .ing_handle   (ing_handle),
    .rob_space    (rob_space),
    .credits_ok   (ing_credits_ok),
    .hold_ahead   (config_hold_ahead),
    .port_valid   (ing_port_valid),
    .port_key     (ing_port_key),
    .port_handle  (ing_port_handle)
  );

  assign ing_port_kind = ing_port_key[KEY_KIND_LSB +: 4];
  assign ing_port_target = ing_port_key[KEY_PORT_LSB +: 16];

  rrm_hash #(
    .HOLD_PORTS (1)
  ) u_ingress_hash (
    .clk               (clk),
    .reset             (logic_reset),
    .clear             (clear),
    .test_enable       (test_enable),
    .key_valid         (ing_port_valid & (ing_port_kind == 4'd0)),
    .key               (ing_port_key[HASHED_BITS-1:0]),
    .class_write       (ing_class_write),
    .class_write_index (class_write_index),
    .class_write_port  (ing_class_port),
    .class_write_class (ing_class_class),
    .class_read_index  (class_read_index),
    .class_read_entry  (class_read_entry),
    .held_valid        (held_valid),
    .held_port         (held_port),
    .hash_valid        (ing_hash_valid),
    .hash_select       (ing_hash_select),
    .hash_row          (ing_hash_row),
    .hash_fp           (ing_hash_fp),
    .hash_class        (ing_hash_class)
  );

  // every key and every policy access reads the ingress copy; keys and policy reads count errors
  rrm_policy u_ingress_policy (
    .clk            (clk),
    .test_enable    (test_enable),
    .clear          (clear),
    .read_valid     (ing_port_valid & (ing_port_kind <= 4'd2)),
    .read_count     ((ing_port_kind == 4'd0) | ((ing_port_kind == 4'd2) & (ing_port_target == 16'd0))),
    .read_customer  (ing_port_key[KEY_CUSTOMER_LSB +: 12]),
    .write_valid    (ing_write),
    .write_customer (ing_write_customer),
    .write_code     (ing_write_code),
    .walk_write     (walk_write),
    .walk_addr      (walk_addr),
    .bist_sel       (ram_bist_sel),
    .bist_ce        (ram_bist_ce[1:0]),
    .bist_we        (ram_bist_we[1:0]),
    .bist_addr      (ram_bist_addr[1:0]),
    .bist_wdata     (ram_bist_wdata[1:0]),
    .ram_rdata      (ing_ram_rdata),
    .check_class    (ing_hash_class),
    .protect        (ing_protect),
    .word           (ing_policy_word),
    .word_double    (ing_policy_double),
    .ecc_event      (ing_ecc_event)
  );

  rrm_dispatch #(
    .READY_AHEAD (1)
  ) u_ingress_dispatch (
    .clk            (clk),
    .clear          (clear),
    .key_valid      (ing_hash_valid),
    .key_select     (ing_hash_select),
    .key_row        (ing_hash_row),
    .key_fp         (ing_hash_fp),
    .key_class      (ing_hash_class),
    .policy_protect (ing_protect),
    .policy_window  (ing_policy_word[18:16]),
    .policy_action  (ing_policy_word[20:19]),
    .decide_tag     (decide_tag),
    .monitor        (monitor),
    .decide_valid   (ing_decide_valid),
    .decide_lookup  (ing_decide_lookup),
    .decide_class   (ing_decide_class),
    .decide_action  (ing_decide_action),
    .request_valid  (lkp_valid),
    .request_bank   (lkp_bank),
    .request_row    (lkp_row),
    .request_fp     (lkp_fp),
    .request_class  (lkp_class),
    .request_window (lkp_window),
    .request_tag    (lkp_tag),
    .credit         (lkp_credit),
    .credits_ok     (ing_credits_ok)
  );

  // egress pipe
  rrm_egress_port u_egress_port (
    .clk          (clk),
    .ready_enable (ready_enable),
    .clear        (clear),
    .egr_valid    (egr_valid),
    .egr_ready    (egr_ready),
    .egr_key      (egr_key),
    .credits_ok   (egr_credits_ok),
    .config_steal (config_steal),
    .port_valid   (egr_port_valid),
    .port_key     (egr_port_key)
  );

  rrm_hash u_egress_hash (
    .clk               (clk),
    .reset             (logic_reset),
    .clear             (clear),
    .test_enable       (test_enable),
    .key_valid         (egr_port_valid & (egr_port_key[KEY_KIND_LSB +: 4] == 4'd0)),
    .key               (egr_port_key[HASHED_BITS-1:0]),
    .class_write       (egr_class_write),
    .class_write_index (class_write_index),
    .class_write_port  (egr_class_port),
    .class_write_class (egr_class_class),
    .class_read_index  (egr_class_index),
    .class_read_entry  (egr_class_entry),
    .held_valid        ('0),
    .held_port         ('0),
    .hash_valid        (egr_hash_valid),
    .hash_select       (egr_hash_select),
    .hash_row          (egr_hash_row),
    .hash_fp           (egr_hash_fp),
    .hash_class        (egr_hash_class)
  );

  rrm_policy u_egress_policy (
    .clk            (clk),
    .test_enable    (test_enable),
    .clear          (clear),
    .read_valid     (egr_port_valid & (egr_port_key[KEY_KIND_LSB +: 4] == 4'd0)),
    .read_count     (1'b1),
    .read_customer  (egr_port_key[KEY_CUSTOMER_LSB +: 12]),
    .write_valid    (egr_write),
    .write_customer (egr_write_customer),
    .write_code     (egr_write_code),
    .walk_write     (walk_write),
    .walk_addr      (walk_addr),
    .bist_sel       (ram_bist_sel),
    .bist_ce        (ram_bist_ce[3:2]),
    .bist_we        (ram_bist_we[3:2]),
    .bist_addr      (ram_bist_addr[3:2]),
    .bist_wdata     (ram_bist_wdata[3:2]),
    .ram_rdata      (egr_ram_rdata),
    .check_class    (egr_hash_class),
    .protect        (egr_protect),
    .word           (egr_policy_word),
    .word_double    (egr_policy_double),
    .ecc_event      (egr_ecc_event)
  );

  rrm_dispatch u_egress_dispatch (
    .clk            (clk),
    .clear          (clear),
    .key_valid      (egr_hash_valid),
    .key_select     (egr_hash_select),
    .key_row        (egr_hash_row),
    .key_fp         (egr_hash_fp),
    .key_class      (egr_hash_class),
    .policy_protect (egr_protect),
    .policy_window  (egr_policy_word[18:16]),
    .policy_action  (egr_policy_word[20:19]),
    .decide_tag     ('0),
    .monitor        (1'b0),
    .decide_valid   (egr_decide_valid),
    .decide_lookup  (egr_decide_lookup),
    .decide_class   (egr_decide_class),
    .decide_action  (egr_decide_action),
    .request_valid  (ins_valid),
    .request_bank   (ins_bank),
    .request_row    (ins_row),
    .request_fp     (ins_fp),
    .request_class  (ins_class),
    .request_window (ins_window),
    .request_tag    (ins_tag),
    .credit         (ins_credit),
    .credits_ok     (egr_credits_ok)
  );

  // configuration
  rrm_config u_config (
    .clk                    (clk),
    .reset                  (logic_reset),
    .clear                  (clear),
    .bist_active            (bist_active),
    .test_enable            (test_enable),
    .packet_valid           (ing_port_valid),
    .packet_kind            (ing_port_kind),
    .packet_target          (ing_port_target),
    .packet_index           (ing_port_key[KEY_CUSTOMER_LSB +: 12]),
    .packet_data            (ing_port_key[31:0]),
    .packet_flip            (ing_port_key[102:64]),
    .policy_word            (ing_policy_word),
    .policy_double          (ing_policy_double),
    .class_read_index       (class_read_index),
    .class_read_entry       (class_read_entry),
    .egress_read_index      (egr_class_index),
    .egress_read_entry      (egr_class_entry),
    .held_valid             (held_valid),
    .held_port              (held_port),
    .answer_valid           (answer_valid),
    .answer_counter         (answer_counter),
    .answer_word            (answer_word),
    .ingress_write          (ing_write),
    .ingress_write_customer (ing_write_customer),
    .ingress_write_code     (ing_write_code),
    .egress_write           (egr_write),
    .egress_write_customer  (egr_write_customer),
    .egress_write_code      (egr_write_code),
    .ingress_class_write    (ing_class_write),
    .egress_class_write     (egr_class_write),
    .class_write_index      (class_write_index),
    .ingress_class_port     (ing_class_port),
    .ingress_class_class    (ing_class_class),
    .egress_class_port      (egr_class_port),
    .egress_class_class     (egr_class_class),
    .epoch_length           (epoch_length),
    .epoch_restart          (epoch_restart),
    .sweep_interval         (sweep_interval),
    .slot_restart           (slot_restart),
    .slot_mature            (slot_mature),
    .walk_active            (walk_active),
    .walk_write             (walk_write),
    .walk_addr              (walk_addr),
    .ingress_hold_ahead     (config_hold_ahead),
    .egress_steal           (config_steal),
    .monitor                (monitor)
  );

  rrm_epoch #(
    .DELAY (EPOCH_DELAY)
  ) u_epoch (
    .clk          (clk),
    .reset        (logic_reset),
    .length       (epoch_length),
    .restart      (epoch_restart),
    .slot_restart (slot_restart),
    .slot_mature  (slot_mature),
    .shard_epoch  (shard_epoch)
  );

  // reorder buffer and verdict port
  rrm_rob u_rob (
    .clk            (clk),
    .reset          (logic_reset),
    .clear          (clear),
    .test_enable    (test_enable),
    .alloc_valid    (ing_port_valid),
    .alloc_handle   (ing_port_handle),
    .decide_tag     (decide_tag),
    .space_ok       (rob_space),
    .key_valid      (ing_decide_valid),
    .key_lookup     (ing_decide_lookup),
    .key_class      (ing_decide_class),
    .key_action     (ing_decide_action),
    .answer_valid   (answer_valid),
    .answer_counter (answer_counter),
    .answer_word    (answer_word),
    .result_valid   (res_valid),
    .result_tag     (res_tag),
    .result_hit     (res_hit),
    .evict          (evict),
    .ecc_event      ({egr_ecc_event, ing_ecc_event}),
    .out_space      (verdict_space),
    .retire_valid   (retire_valid),
    .retire_word    (retire_word)
  );

  rrm_verdict_port u_verdict_port (
    .clk        (clk),
    .clear      (clear),
    .push_valid (retire_valid),
    .push_word  (retire_word),
    .space      (verdict_space),
    .vrd_valid  (vrd_valid),
    .vrd_ready  (vrd_ready),
    .vrd_data   (vrd_data)
  );

  // static and mode signals to the shards, through hub and corner registers
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      sweep_hub <= '0;
      sweep_corner <= '0;
      bist_hub <= 1'b0;
      bist_corner <= '0;
    end else begin
      sweep_hub <= sweep_interval;
      bist_hub <= bist_running;
      for (int s = 0; s < SHARDS; s++) begin
        sweep_corner[s] <= sweep_hub;
        bist_corner[s] <= bist_hub;
      end
    end
  end

  // shard BIST results, return corner register
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      shard_bist_done_q <= '0;
      shard_bist_fail_q <= '0;
    end else begin
      shard_bist_done_q <= shard_bist_done;
      shard_bist_fail_q <= shard_bist_fail;
    end
  end

  // shards
  rrm_shard u_shard0 (
    .clk            (clk),
    .rst_n          (shard_rst_n[0]),
    .ins_valid      (ins_valid[0]),
    .ins_bank       (ins_bank[0]),
    .ins_row        (ins_row[0]),
    .ins_fp         (ins_fp[0]),
    .ins_class      (ins_class[0]),
    .lkp_valid      (lkp_valid[0]),
    .lkp_bank       (lkp_bank[0]),
    .lkp_row        (lkp_row[0]),
    .lkp_fp         (lkp_fp[0]),
    .lkp_class      (lkp_class[0]),
    .lkp_window     (lkp_window[0]),
    .lkp_tag        (lkp_tag[0]),
    .ins_credit     (ins_credit[0]),
    .lkp_credit     (lkp_credit[0]),
    .res_valid      (res_valid[0]),
    .res_tag        (res_tag[0]),
    .res_hit        (res_hit[0]),
    .evict          (evict[0]),
    .epoch          (shard_epoch[0]),
    .sweep_interval (sweep_corner[0]),
    .bist_run       (bist_corner[0]),
    .bist_done      (shard_bist_done[0]),
    .bist_fail      (shard_bist_fail[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (shard_scan_in[0]),
    .scan_out       (shard_scan_out[0])
  );

  rrm_shard u_shard1 (
    .clk            (clk),
    .rst_n          (shard_rst_n[1]),
    .ins_valid      (ins_valid[1]),
    .ins_bank       (ins_bank[1]),
    .ins_row        (ins_row[1]),
    .ins_fp         (ins_fp[1]),
    .ins_class      (ins_class[1]),
    .lkp_valid      (lkp_valid[1]),
    .lkp_bank       (lkp_bank[1]),
    .lkp_row        (lkp_row[1]),
    .lkp_fp         (lkp_fp[1]),
    .lkp_class      (lkp_class[1]),
    .lkp_window     (lkp_window[1]),
    .lkp_tag        (lkp_tag[1]),
    .ins_credit     (ins_credit[1]),
    .lkp_credit     (lkp_credit[1]),
    .res_valid      (res_valid[1]),
    .res_tag        (res_tag[1]),
    .res_hit        (res_hit[1]),
    .evict          (evict[1]),
    .epoch          (shard_epoch[1]),
    .sweep_interval (sweep_corner[1]),
    .bist_run       (bist_corner[1]),
    .bist_done      (shard_bist_done[1]),
    .bist_fail      (shard_bist_fail[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (shard_scan_in[1]),
    .scan_out       (shard_scan_out[1])
  );

  rrm_shard u_shard2 (
    .clk            (clk),
    .rst_n          (shard_rst_n[2]),
    .ins_valid      (ins_valid[2]),
    .ins_bank       (ins_bank[2]),
    .ins_row        (ins_row[2]),
    .ins_fp         (ins_fp[2]),
    .ins_class      (ins_class[2]),
    .lkp_valid      (lkp_valid[2]),
    .lkp_bank       (lkp_bank[2]),
    .lkp_row        (lkp_row[2]),
    .lkp_fp         (lkp_fp[2]),
    .lkp_class      (lkp_class[2]),
    .lkp_window     (lkp_window[2]),
    .lkp_tag        (lkp_tag[2]),
    .ins_credit     (ins_credit[2]),
    .lkp_credit     (lkp_credit[2]),
    .res_valid      (res_valid[2]),
    .res_tag        (res_tag[2]),
    .res_hit        (res_hit[2]),
    .evict          (evict[2]),
    .epoch          (shard_epoch[2]),
    .sweep_interval (sweep_corner[2]),
    .bist_run       (bist_corner[2]),
    .bist_done      (shard_bist_done[2]),
    .bist_fail      (shard_bist_fail[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (shard_scan_in[2]),
    .scan_out       (shard_scan_out[2])
  );

  rrm_shard u_shard3 (
    .clk            (clk),
    .rst_n          (shard_rst_n[3]),
    .ins_valid      (ins_valid[3]),
    .ins_bank       (ins_bank[3]),
    .ins_row        (ins_row[3]),
    .ins_fp         (ins_fp[3]),
    .ins_class      (ins_class[3]),
    .lkp_valid      (lkp_valid[3]),
    .lkp_bank       (lkp_bank[3]),
    .lkp_row        (lkp_row[3]),
    .lkp_fp         (lkp_fp[3]),
    .lkp_class      (lkp_class[3]),
    .lkp_window     (lkp_window[3]),
    .lkp_tag        (lkp_tag[3]),
    .ins_credit     (ins_credit[3]),
    .lkp_credit     (lkp_credit[3]),
    .res_valid      (res_valid[3]),
    .res_tag        (res_tag[3]),
    .res_hit        (res_hit[3]),
    .evict          (evict[3]),
    .epoch          (shard_epoch[3]),
    .sweep_interval (sweep_corner[3]),
    .bist_run       (bist_corner[3]),
    .bist_done      (shard_bist_done[3]),
    .bist_fail      (shard_bist_fail[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (shard_scan_in[3]),
    .scan_out       (shard_scan_out[3])
  );

  // test access
  rrm_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode_tck (test_mode_tck),
    .serial_tck    (serial_tck),
    .bist_run_tck  (bist_run_tck),
    .tck_phase     (tck_phase),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  assign ram_rdata = {egr_ram_rdata, ing_ram_rdata};

  rrm_bist u_bist (
    .clk             (clk),
    .rst             (logic_reset),
    .bist_run_tck    (bist_run_tck),
    .tck_phase       (tck_phase),
    .bist_active     (bist_active),
    .bist_running    (bist_running),
    .ram_bist_sel    (ram_bist_sel),
    .ram_bist_ce     (ram_bist_ce),
    .ram_bist_we     (ram_bist_we),
    .ram_bist_addr   (ram_bist_addr),
    .ram_bist_wdata  (ram_bist_wdata),
    .ram_rdata       (ram_rdata),
    .shard_bist_done (shard_bist_done_q),
    .shard_bist_fail (shard_bist_fail_q),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // scan stitching later places the top flops between chain head and tail
  rrm_scan_cfg u_scan_cfg (
    .clk            (clk),
    .test_mode_tck  (test_mode_tck),
    .serial_tck     (serial_tck),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .top_chain_head (top_chain_head),
    .top_chain_tail (top_chain_head),
    .shard_scan_in  (shard_scan_in),
    .shard_scan_out (shard_scan_out)
  );

endmodule
