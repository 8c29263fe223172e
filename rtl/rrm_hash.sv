module rrm_hash
  import rrm_pkg::*;
#(
  parameter bit HOLD_PORTS = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   clear,
  input  logic                   test_enable,
  input  logic                   key_valid,
  input  logic [HASHED_BITS-1:0] key,
  input  logic                   class_write,
  input  logic [3:0]             class_write_index,
  input  logic [15:0]            class_write_port,
  input  logic [CLASS_BITS-1:0]  class_write_class,
  input  logic [3:0]             class_read_index,
  output logic [19:0]            class_read_entry,
  input  logic [7:0]             held_valid,
  input  logic [7:0][15:0]       held_port,
  output logic                   hash_valid,
  output logic [SHARDS-1:0][BANKS-1:0] hash_select,
  output logic [7:0]             hash_row,
  output logic [FP_BITS-1:0]     hash_fp,
  output logic [CLASS_BITS-1:0]  hash_class
);

  localparam int CLASS_ENTRIES = 16;
  localparam int GROUPS = 6;
  localparam int GROUP_BITS = (HASHED_BITS + GROUPS - 1) / GROUPS;
  localparam int BUCKET_USED = 18;
  localparam logic [31:0] CRC32_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC32C_POLY = 32'h1EDC6F41;

  typedef logic [31:0][HASHED_BITS-1:0] crc_rows_t;

  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [31:0] poly);
    return {state[30:0], 1'b0} ^ (state[31] ? poly : 32'd0);
  endfunction

  // row o marks the key bits that reach output bit o; key bit j is followed by j zero bits
  function automatic crc_rows_t crc_rows(input logic [31:0] poly);
    logic [31:0] column;
    column = poly;
    for (int j = 0; j < HASHED_BITS; j++) begin
      for (int o = 0; o < 32; o++) begin
        crc_rows[o][j] = column[o];
      end
      column = crc_step(column, poly);
    end
  endfunction

  // contribution of the all-ones start value and the final inversion
  function automatic logic [31:0] crc_offset(input logic [31:0] poly);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < HASHED_BITS; i++) begin
      state = crc_step(state, poly);
    end
    return ~state;
  endfunction

  // key bits of each group, the last one short
  function automatic logic [GROUPS-1:0][HASHED_BITS-1:0] group_masks();
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < HASHED_BITS; j++) begin
        group_masks[g][j] = (j / GROUP_BITS) == g;
      end
    end
  endfunction

  // first bucket value of each bank: bank b takes (value * BANKS) >> 8 == b
  function automatic logic [BANKS:0][8:0] bank_starts();
    for (int b = 0; b <= BANKS; b++) begin
      bank_starts[b] = 9'((256 * b + BANKS - 1) / BANKS);
    end
  endfunction

  localparam crc_rows_t BUCKET_ROWS = crc_rows(CRC32_POLY);
  localparam crc_rows_t PRINT_ROWS = crc_rows(CRC32C_POLY);
  localparam logic [31:0] BUCKET_OFFSET = crc_offset(CRC32_POLY);
  localparam logic [31:0] PRINT_OFFSET = crc_offset(CRC32C_POLY);
  localparam logic [GROUPS-1:0][HASHED_BITS-1:0] GROUP_MASKS = group_masks();
  localparam logic [BANKS:0][8:0] BANK_STARTS = bank_starts();

  logic [CLASS_ENTRIES-1:0][15:0]           table_port;
  logic [CLASS_ENTRIES-1:0][CLASS_BITS-1:0] table_class;
  logic [GROUPS-1:0][BUCKET_USED-1:0]       bucket_part;
  logic [GROUPS-1:0][BUCKET_USED-1:0]       bucket_part_q;
  logic [GROUPS-1:0][FP_BITS-1:0]           print_part;
  logic [GROUPS-1:0][FP_BITS-1:0]           print_part_q;
  logic [CLASS_ENTRIES-1:0]                 port_match;
  logic [CLASS_ENTRIES-1:0][CLASS_BITS-1:0] match_class;
  logic [CLASS_ENTRIES-1:0][CLASS_BITS-1:0] match_class_q;
  logic [CLASS_ENTRIES-1:0]                 match_found;
  logic [CLASS_ENTRIES-1:0]                 lowest_match;
  logic                                     held_q;
  logic [CLASS_BITS-1:0]                    key_class;
  logic                                     part_valid;
  logic [BUCKET_USED-1:0]                   bucket;
  logic [FP_BITS-1:0]                       print;
  logic [SHARDS-1:0]                        shard_match;
  logic [BANKS-1:0]                         bank_match;

  // class table
  for (genvar e = 0; e < CLASS_ENTRIES; e++) begin : g_entry
    logic                  entry_clk;
    logic                  entry_write;
    logic [15:0]           entry_port;
    logic [CLASS_BITS-1:0] entry_class;

    assign entry_write = class_write & (class_write_index == 4'(e));

    rrm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write | reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_port <= '0;
        entry_class <= '0;
      end else begin
        entry_port <= class_write_port;
        entry_class <= class_write_class;
      end
    end

    assign table_port[e] = entry_port;
    assign table_class[e] = entry_class;
  end

  assign class_read_entry = {table_class[class_read_index], table_port[class_read_index]};

  // class of every matching entry in the first stage, the lowest of them in the second; the
  // first stage keeps the class with the match, so a table write between them mixes no entries
  always_comb begin
    for (int e = 0; e < CLASS_ENTRIES; e++) begin
      port_match[e] = table_port[e] == key[KEY_PORT_LSB +: 16];
      match_class[e] = port_match[e] ? table_class[e] : '0;
    end
  end

  // ports held by pending class changes, compared beside the table and registered with it
  if (HOLD_PORTS) begin : g_hold
    logic [7:0] held_match;

    always_comb begin
      for (int h = 0; h < 8; h++) begin
        held_match[h] = held_valid[h] & (held_port[h] == key[KEY_PORT_LSB +: 16]);
      end
    end

    always_ff @(posedge clk) begin
      held_q <= |held_match;
    end
  end else begin : g_no_hold
    assign held_q = 1'b0;
  end

  always_comb begin
    for (int e = 0; e < CLASS_ENTRIES; e++) begin
      match_found[e] = match_class_q[e] != '0;
    end
  end

  assign lowest_match = match_found & ~(match_found - 1'b1);

  always_comb begin
    key_class = '0;
    for (int e = 0; e < CLASS_ENTRIES; e++) begin
      key_class = key_class | (lowest_match[e] ? match_class_q[e] : '0);
    end
    if (held_q) begin
      key_class = '0;
    end
  end

  // first stage: parity of each group of key bits
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int o = 0; o < BUCKET_USED; o++) begin
        bucket_part[g][o] = ^(key & GROUP_MASKS[g] & BUCKET_ROWS[o]);
      end
      for (int o = 0; o < FP_BITS; o++) begin
        print_part[g][o] = ^(key & GROUP_MASKS[g] & PRINT_ROWS[o]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    bucket_part_q <= bucket_part;
    print_part_q <= print_part;
    match_class_q <= match_class;
  end

  // second stage: fold the groups, then decode shard and bank
  always_comb begin
    bucket = BUCKET_OFFSET[BUCKET_USED-1:0];
    print = PRINT_OFFSET[FP_BITS-1:0];
    for (int g = 0; g < GROUPS; g++) begin
      bucket = bucket ^ bucket_part_q[g];
      print = print ^ print_part_q[g];
    end
  end

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      shard_match[s] = bucket[1:0] == 2'(s);
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_match[b] = ({1'b0, bucket[9:2]} >= BANK_STARTS[b]) & ({1'b0, bucket[9:2]} < BANK_STARTS[b+1]);
    end
  end

  // the bank select leaves as a registered one-hot, so the credit counters need no decode
  always_ff @(posedge clk) begin
    if (clear) begin
      hash_valid <= 1'b0;
      hash_select <= '0;
    end else begin
      hash_valid <= part_valid;
      for (int s = 0; s < SHARDS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          hash_select[s][b] <= part_valid & shard_match[s] & bank_match[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    hash_row <= bucket[17:10];
    hash_fp <= print;
    hash_class <= key_class;
  end

endmodule
