module rrm_config
  import rrm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  clear,
  input  logic                  bist_active,
  input  logic                  test_enable,
  input  logic                  packet_valid,
  input  logic [3:0]            packet_kind,
  input  logic [15:0]           packet_target,
  input  logic [11:0]           packet_index,
  input  logic [31:0]           packet_data,
  input  logic [38:0]           packet_flip,
  input  logic [29:0]           policy_word,
  input  logic                  policy_double,
  output logic [3:0]            class_read_index,
  input  logic [19:0]           class_read_entry,
  output logic [3:0]            egress_read_index,
  input  logic [19:0]           egress_read_entry,
  output logic [7:0]            held_valid,
  output logic [7:0][15:0]      held_port,
  output logic                  answer_valid,
  output logic                  answer_counter,
  output logic [31:0]           answer_word,
  output logic                  ingress_write,
  output logic [11:0]           ingress_write_customer,
  output logic [38:0]           ingress_write_code,
  output logic                  egress_write,
  output logic [11:0]           egress_write_customer,
  output logic [38:0]           egress_write_code,
  output logic                  ingress_class_write,
  output logic                  egress_class_write,
  output logic [3:0]            class_write_index,
  output logic [15:0]           ingress_class_port,
  output logic [CLASS_BITS-1:0] ingress_class_class,
  output logic [15:0]           egress_class_port,
  output logic [CLASS_BITS-1:0] egress_class_class,
  output logic [27:0]           epoch_length,
  output logic                  epoch_restart,
  output logic [2:0]            sweep_interval,
  output logic [3:0]            slot_restart,
  input  logic [3:0]            slot_mature,
  output logic                  walk_active,
  output logic                  walk_write,
  output logic [10:0]           walk_addr,
  output logic                  ingress_hold_ahead,
  output logic                  egress_steal,
  output logic                  monitor
);

  localparam int QUEUE = 4;
  localparam logic [27:0] EPOCH_RESET = 28'h0100000;

  // packet kinds and targets
  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_READ = 4'd2;
  localparam logic [3:0] KIND_COUNTER = 4'd3;
  localparam logic [15:0] TARGET_POLICY = 16'd0;
  localparam logic [15:0] TARGET_CLASS = 16'd1;
  localparam logic [15:0] TARGET_EPOCH = 16'd2;
  localparam logic [15:0] TARGET_SWEEP = 16'd3;
  localparam logic [15:0] TARGET_PENDING = 16'd4;
  localparam logic [15:0] TARGET_MODE = 16'd5;

  // pending-change states
  localparam logic [1:0] MATURE_IDLE = 2'd0;
  localparam logic [1:0] MATURE_HOLD = 2'd1;
  localparam logic [1:0] MATURE_ENCODE = 2'd2;
  localparam logic [1:0] MATURE_WRITE = 2'd3;

  logic                          packet_config;
  logic                          stage2_valid;
  logic [3:0]                    stage2_kind;
  logic [15:0]                   stage2_target;
  logic [11:0]                   stage2_index;
  logic [31:0]                   stage2_data;
  logic [38:0]                   stage2_flip;
  logic                          stage3_valid;
  logic [3:0]                    stage3_kind;
  logic [15:0]                   stage3_target;
  logic [11:0]                   stage3_index;
  logic [31:0]                   stage3_data;
  logic [38:0]                   stage3_flip;
  logic                          stage4_valid;
  logic [3:0]                    stage4_kind;
  logic [15:0]                   stage4_target;
  logic [11:0]                   stage4_index;
  logic [31:0]                   stage4_data;
  logic [38:0]                   stage4_flip;
  logic                          stage5_valid;
  logic [3:0]                    stage5_kind;
  logic [15:0]                   stage5_target;
  logic [11:0]                   stage5_index;
  logic [31:0]                   stage5_data;
  logic [38:0]                   stage5_flip;
  logic                          stage5_mode;
  logic                          mode_ok;
  logic [29:0]                   word_q;
  logic                          double_q;
  logic [31:0]                   answer_next;
  logic [8:1]                    write_flight;
  logic                          is_write;
  logic                          is_read;
  logic                          is_counter;
  logic                          index_ok;
  logic                          request_error;
  logic                          write_policy;
  logic                          write_class;
  logic [31:0]                   ingress_value;
  logic                          held_back;
  logic [19:0]                   egress_entry_q;
  logic                          copy_valid;
  logic [3:0]                    copy_index;
  logic [12:0]                   change_key;
  logic [QUEUE-1:0]              queue_valid;
  logic [QUEUE-1:0][12:0]        queue_key;
  logic [QUEUE-1:0][31:0]        queue_value;
  logic [QUEUE-1:0][38:0]        queue_flip;
  logic [QUEUE-1:0]              queue_superseded;
  logic [QUEUE-1:0]              queue_match;
  logic [QUEUE-1:0]              queue_free;
  logic [1:0]                    match_slot;
  logic [1:0]                    free_slot;
  logic                          busy;
  logic                          act_load;
  logic [29:0]                   read_data;
  logic [2:0]                    pending_count;
  logic                          act_clk;
  logic                          act_valid;
  logic                          act_policy;
  logic                          act_class;
  logic                          act_epoch;
  logic                          act_sweep;
  logic                          act_pend;
  logic                          act_cancel;
  logic [1:0]                    act_slot;
  logic [QUEUE-1:0]              act_supersede;
  logic [15:0]                   act_old_port;
  logic [1:0]                    act_held;
  logic [11:0]                   act_index;
  logic [31:0]                   act_ingress_value;
  logic [31:0]                   act_egress_value;
  logic [38:0]                   act_flip;
  logic                          ingress_turn;
  logic                          egress_turn;
  logic [31:0]                   encode_ingress_value;
  logic [38:0]                   encode_ingress_flip;
  logic [6:0]                    ingress_check;
  logic [6:0]                    egress_check;
  logic [38:0]                   ingress_code_q;
  logic [38:0]                   egress_code_q;
  logic                          register_clk;
  logic [1:0]                    mature_state;
  logic [1:0]                    mature_slot;
  logic [QUEUE-1:0]              mature_ready;
  logic [1:0]                    mature_first;
  logic                          mature_write;
  logic                          mature_start;

  // packet fields from the port register
  assign packet_config = packet_valid & (packet_kind != 4'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage2_valid <= packet_config;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_kind <= packet_kind;
    stage2_target <= packet_target;
    stage2_index <= packet_index;
    stage2_data <= packet_data;
    stage2_flip <= packet_flip;
    stage3_kind <= stage2_kind;
    stage3_target <= stage2_target;
    stage3_index <= stage2_index;
    stage3_data <= stage2_data;
    stage3_flip <= stage2_flip;
    stage4_kind <= stage3_kind;
    stage4_target <= stage3_target;
    stage4_index <= stage3_index;
    stage4_data <= stage3_data;
    stage4_flip <= stage3_flip;
    stage5_kind <= stage4_kind;
    stage5_target <= stage4_target;
    stage5_index <= stage4_index;
    stage5_data <= stage4_data;
    stage5_flip <= stage4_flip;
  end

  // policy word of the packet, registered after its correction
  always_ff @(posedge clk) begin
    word_q <= policy_word;
    double_q <= policy_double;
  end

  // writes in flight, port register to egress copy
  always_ff @(posedge clk) begin
    if (clear) begin
      write_flight[8:2] <= '0;
    end else begin
      write_flight[8:2] <= write_flight[7:1];
    end
  end

  assign write_flight[1] = packet_valid & (packet_kind == KIND_WRITE);

  // decode at the policy stage
  assign is_write = stage5_kind == KIND_WRITE;
  assign is_read = stage5_kind == KIND_READ;
  assign is_counter = stage5_kind == KIND_COUNTER;

  always_comb begin
    case (stage5_target)
      TARGET_POLICY: index_ok = 1'b1;
      TARGET_CLASS: index_ok = stage5_index[11:4] == 8'd0;
      TARGET_EPOCH: index_ok = stage5_index == 12'd0;
      TARGET_SWEEP: index_ok = stage5_index == 12'd0;
      TARGET_PENDING: index_ok = (stage5_index == 12'd0) & !is_write;
      default: index_ok = 1'b0;
    endcase
  end

  assign request_error = ((is_write | is_read) & !index_ok)
                       | (is_counter & (stage5_index[11:4] != 8'd0))
                       | (is_read & (stage5_target == TARGET_POLICY) & double_q)
                       | !(is_write | is_read | is_counter);

  assign class_read_index = stage5_index[3:0];
  assign write_policy = is_write & (stage5_target == TARGET_POLICY);
  assign write_class = is_write & (stage5_target == TARGET_CLASS);

  // The egress entry is read a stage early to keep the egress table off the decision path.
  // Both copies are written before the port takes the next packet, so it cannot go stale.
  assign egress_read_index = walk_active ? walk_addr[3:0] : stage4_index[3:0];

  always_ff @(posedge clk) begin
    egress_entry_q <= egress_read_entry;
  end

  // ingress copy keeps only protection it already had
  always_comb begin
    if (write_class) begin
      ingress_value = {16'd0, stage5_data[15:0]};
      held_back = (stage5_data[19:0] != egress_entry_q) | (stage5_data[19:0] != class_read_entry);
    end else begin
      ingress_value = {stage5_data[31:16], stage5_data[15:0] & word_q[15:0]};
      held_back = (stage5_data[15:0] & ~word_q[15:0]) != 16'd0;
    end
  end

  // pending-change queue lookup
  assign change_key = {write_class, stage5_index};

  always_comb begin
    for (int i = 0; i < QUEUE; i++) begin
      queue_match[i] = queue_valid[i] & (queue_key[i] == change_key);
    end
  end

  assign queue_free = ~queue_valid;

  always_comb begin
    match_slot = '0;
    free_slot = '0;
    for (int i = QUEUE - 1; i >= 0; i--) begin
      if (queue_match[i]) begin
        match_slot = 2'(i);
      end
      if (queue_free[i]) begin
        free_slot = 2'(i);
      end
    end
  end

  // a class change never reuses the entry of an earlier one
  assign busy = held_back & !(|queue_free) & (write_class | (write_policy & !(|queue_match)));
  assign act_load = stage5_valid & is_write & !request_error & !busy;

  // answer
  always_comb begin
    pending_count = '0;
    for (int i = 0; i < QUEUE; i++) begin
      pending_count = pending_count + 3'(queue_valid[i]);
    end
  end

  always_comb begin
    case (stage5_target)
      TARGET_POLICY: read_data = word_q;
      TARGET_CLASS: read_data = {10'd0, class_read_entry};
      TARGET_EPOCH: read_data = {2'd0, epoch_length};
      TARGET_SWEEP: read_data = {27'd0, sweep_interval};
      TARGET_MODE: read_data = {29'd0, monitor};
      default: read_data = {27'd0, pending_count};
    endcase
  end

  always_comb begin
    if (request_error && !mode_ok) begin
      answer_next = {WORD_ERROR, 30'd0};
    end else if (busy) begin
      answer_next = {WORD_BUSY, 30'd0};
    end else if (is_read) begin
      answer_next = {WORD_DONE, read_data};
    end else if (is_counter) begin
      answer_next = {WORD_DONE, 26'd0, stage5_index[3:0]};
    end else begin
      answer_next = {WORD_DONE, 30'd0};
    end
  end

  // the reorder buffer takes answers one cycle after the decision, in step with the keys
  always_ff @(posedge clk) begin
    if (clear) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_counter <= is_counter & !request_error;
    answer_word <= answer_next;
  end

  // accepted write
  rrm_clock_gate u_act_gate (
    .clk         (clk),
    .enable      (act_load),
    .test_enable (test_enable),
    .gated_clk   (act_clk)
  );

  always_ff @(posedge act_clk) begin
    act_policy <= write_policy;
    act_class <= write_class & held_back;
    act_epoch <= stage5_target == TARGET_EPOCH;
    act_sweep <= stage5_target == TARGET_SWEEP;
    act_pend <= (write_policy | write_class) & held_back;
    act_cancel <= write_policy & !held_back & (|queue_match);
    act_slot <= (write_policy & (|queue_match)) ? match_slot : free_slot;
    act_supersede <= queue_match;
    act_old_port <= egress_entry_q[15:0];
    act_held[0] <= write_class & (egress_entry_q[19:16] != 4'd0);
    act_held[1] <= write_class & (stage5_data[19:16] != 4'd0);
    act_index <= stage5_index;
    act_ingress_value <= ingress_value;
    act_egress_value <= stage5_data;
    act_flip <= stage5_flip;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      act_valid <= 1'b0;
      ingress_turn <= 1'b0;
      egress_turn <= 1'b0;
    end else begin
      act_valid <= act_load;
      ingress_turn <= act_valid;
      egress_turn <= ingress_turn;
    end
  end

  // codewords, shared with a maturing change
  assign encode_ingress_value = (mature_state == MATURE_ENCODE) ? queue_value[mature_slot] : act_ingress_value;
  assign encode_ingress_flip = (mature_state == MATURE_ENCODE) ? queue_flip[mature_slot] : act_flip;

  rrm_secded_enc u_ingress_encode (
    .data  (encode_ingress_value),
    .check (ingress_check)
  );

  rrm_secded_enc u_egress_encode (
    .data  (act_egress_value),
    .check (egress_check)
  );

  always_ff @(posedge clk) begin
    ingress_code_q <= {ingress_check, encode_ingress_value} ^ encode_ingress_flip;
    if (act_valid) begin
      egress_code_q <= {egress_check, act_egress_value} ^ act_flip;
    end
  end

  // ingress copy two cycles after the decision, egress copy one cycle later in a stolen slot
  assign mature_write = (mature_state == MATURE_WRITE);
  assign ingress_write = (ingress_turn & act_policy) | (mature_write & !queue_key[mature_slot][12]);
  assign ingress_write_customer = mature_write ? queue_key[mature_slot][11:0] : act_index;
  assign ingress_write_code = ingress_code_q;
  assign egress_steal = act_valid & act_policy;
  assign egress_write = egress_turn & act_policy;
  assign egress_write_customer = act_index;
  assign egress_write_code = egress_code_q;

  assign ingress_class_write = (ingress_turn & act_class) | (mature_write & queue_key[mature_slot][12] & !queue_superseded[mature_slot]) | copy_valid;
  assign egress_class_write = egress_turn & act_class;
  always_comb begin
    if (copy_valid) begin
      class_write_index = copy_index;
      ingress_class_port = egress_entry_q[15:0];
      ingress_class_class = egress_entry_q[19:16];
    end else if (mature_write) begin
      class_write_index = queue_key[mature_slot][3:0];
      ingress_class_port = queue_value[mature_slot][15:0];
      ingress_class_class = queue_value[mature_slot][19:16];
    end else begin
      class_write_index = act_index[3:0];
      ingress_class_port = act_ingress_value[15:0];
      ingress_class_class = act_ingress_value[19:16];
    end
  end
  assign egress_class_port = act_egress_value[15:0];
  assign egress_class_class = act_egress_value[19:16];

  // epoch length and sweep interval
  rrm_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (reset | (act_valid & (act_epoch | act_sweep))),
    .test_enable (test_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (reset) begin
      epoch_length <= EPOCH_RESET;
      sweep_interval <= '0;
    end else begin
      if (act_epoch) begin
        epoch_length <= act_egress_value[27:0];
      end
      if (act_sweep) begin
        sweep_interval <= act_egress_value[2:0];
      end
    end
  end

  assign epoch_restart = act_valid & act_epoch;

  // Mode register. Its target and index are compared a stage early, so that a mode packet
  // leaves the error, busy and write-accept logic of the other targets as it was, and it is
  // written at the decode stage, where the dispatch applies it to the keys in packet order.
  always_ff @(posedge clk) begin
    stage5_mode <= (stage4_target == TARGET_MODE) & (stage4_index == 12'd0);
  end

  assign mode_ok = stage5_mode & (is_write | is_read);

  always_ff @(posedge clk) begin
    if (reset) begin
      monitor <= 1'b0;
    end else if (stage5_valid && is_write && stage5_mode) begin
      monitor <= stage5_data[0];
    end
  end

  // pending-change queue entries
  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic        entry_clk;
    logic        entry_load;
    logic [12:0] key_q;
    logic [31:0] value_q;
    logic [38:0] flip_q;
    logic [15:0] old_port_q;
    logic [1:0]  held_q;
    logic        superseded_q;

    assign entry_load = act_valid & act_pend & (act_slot == 2'(i));
    assign slot_restart[i] = entry_load;

    rrm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q <= {act_class, act_index};
      value_q <= act_egress_value;
      flip_q <= act_flip;
      old_port_q <= act_old_port;
      held_q <= act_held;
    end

    assign queue_key[i] = key_q;
    assign queue_value[i] = value_q;
    assign queue_flip[i] = flip_q;

    // a later change of the same class entry makes this one write nothing
    always_ff @(posedge clk) begin
      if (entry_load) begin
        superseded_q <= 1'b0;
      end else if (act_valid && act_class && act_supersede[i]) begin
        superseded_q <= 1'b1;
      end
    end

    assign queue_superseded[i] = superseded_q;

    // old and new ports of a class change, held at class 0 until it leaves the queue
    assign held_valid[2*i] = queue_valid[i] & held_q[0];
    assign held_valid[2*i+1] = queue_valid[i] & held_q[1];
    assign held_port[2*i] = old_port_q;
    assign held_port[2*i+1] = value_q[15:0];

    // the init walk empties the queue
    always_ff @(posedge clk) begin
      if (reset || walk_active) begin
        queue_valid[i] <= 1'b0;
      end else if (entry_load) begin
        queue_valid[i] <= 1'b1;
      end else if (act_valid && act_cancel && (act_slot == 2'(i))) begin
        queue_valid[i] <= 1'b0;
      end else if (mature_write && (mature_slot == 2'(i))) begin
        queue_valid[i] <= 1'b0;
      end
    end
  end

  // a matured change sets the ingress copy in a slot of its own
  assign mature_ready = queue_valid & slot_mature;

  always_comb begin
    mature_first = '0;
    for (int i = QUEUE - 1; i >= 0; i--) begin
      if (mature_ready[i]) begin
        mature_first = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      mature_state <= MATURE_IDLE;
      mature_slot <= '0;
    end else begin
      case (mature_state)
        MATURE_IDLE: begin
          if (mature_start) begin
            mature_state <= MATURE_HOLD;
            mature_slot <= mature_first;
          end
        end
        MATURE_HOLD: begin
          mature_state <= MATURE_ENCODE;
        end
        MATURE_ENCODE: begin
          // a write accepted around the hold goes first
          if (write_flight[1] || write_flight[2] || write_flight[3]) begin
            mature_state <= MATURE_IDLE;
          end else begin
            mature_state <= MATURE_WRITE;
          end
        end
        default: begin
          mature_state <= MATURE_IDLE;
        end
      endcase
    end
  end

  // init walk after reset and after BIST
  always_ff @(posedge clk) begin
    if (reset || bist_active) begin
      walk_active <= 1'b1;
      walk_addr <= '0;
    end else if (walk_active) begin
      walk_addr <= walk_addr + 11'd1;
      if (walk_addr == 11'h7FF) begin
        walk_active <= 1'b0;
      end
    end
  end

  assign walk_write = walk_active & !reset & !bist_active;

  // The walk empties the pending-change queue, so its first 16 cycles copy the egress class
  // table into the ingress copy. Every policy word is cleared meanwhile, so no class is
  // protected until a new mask bit has waited its seven advances.
  always_ff @(posedge clk) begin
    copy_valid <= walk_write & (walk_addr[10:4] == '0);
    copy_index <= walk_addr[3:0];
  end

  // a write accepted in the cycle before the start is caught in the encode state, so the start
  // takes registers only
  assign mature_start = (mature_state == MATURE_IDLE) & (|mature_ready) & (write_flight[8:2] == '0);

  // Ingress port: low from the cycle after a write is accepted until the egress copy is written,
  // and in the hold cycle of a maturing change. The port registers this one cycle ahead, and it
  // sees the first two cycles of a write in flight itself.
  assign ingress_hold_ahead = (|write_flight[6:2]) | (!clear & mature_start);

endmodule
