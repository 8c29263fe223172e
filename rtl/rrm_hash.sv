module rrm_hash
  import rrm_pkg::*;
(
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
  output logic                   hash_valid,
  output logic [1:0]             hash_shard,
  output logic [BANK_BITS-1:0]   hash_bank,
  output logic [7:0]             hash_row,
  output logic [FP_BITS-1:0]     hash_fp,
  output logic [CLASS_BITS-1:0]  hash_class
);

  localparam int CLASS_ENTRIES = 16;
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = HASHED_BITS / GROUPS;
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

  localparam crc_rows_t BUCKET_ROWS = crc_rows(CRC32_POLY);
  localparam crc_rows_t PRINT_ROWS = crc_rows(CRC32C_POLY);
  localparam logic [31:0] BUCKET_OFFSET = crc_offset(CRC32_POLY);
  localparam logic [31:0] PRINT_OFFSET = crc_offset(CRC32C_POLY);

  logic [CLASS_ENTRIES-1:0][15:0]           table_port;
  logic [CLASS_ENTRIES-1:0][CLASS_BITS-1:0] table_class;
  logic [GROUPS-1:0][BUCKET_USED-1:0]       bucket_part;
  logic [GROUPS-1:0][BUCKET_USED-1:0]       bucket_part_q;
  logic [GROUPS-1:0][FP_BITS-1:0]           print_part;
  logic [GROUPS-1:0][FP_BITS-1:0]           print_part_q;
  logic [CLASS_ENTRIES-1:0]                 port_match;
  logic [CLASS_ENTRIES-1:0]                 lowest_match;
  logic [CLASS_BITS-1:0]                    key_class;
  logic [BUCKET_USED-1:0]                   bucket;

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

  // lowest matching entry with a class
  always_comb begin
    for (int e = 0; e < CLASS_ENTRIES; e++) begin
      port_match[e] = (table_class[e] != '0) & (table_port[e] == key[KEY_PORT_LSB +: 16]);
    end
  end

  assign lowest_match = port_match & ~(port_match - 1'b1);

  always_comb begin
    key_class = '0;
    for (int e = 0; e < CLASS_ENTRIES; e++) begin
      key_class = key_class | (lowest_match[e] ? table_class[e] : '0);
    end
  end

  // first stage: parity of each quarter of the key
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int o = 0; o < BUCKET_USED; o++) begin
        bucket_part[g][o] = ^(key[g * GROUP_BITS +: GROUP_BITS] & BUCKET_ROWS[o][g * GROUP_BITS +: GROUP_BITS]);
      end
      for (int o = 0; o < FP_BITS; o++) begin
        print_part[g][o] = ^(key[g * GROUP_BITS +: GROUP_BITS] & PRINT_ROWS[o][g * GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    bucket_part_q <= bucket_part;
    print_part_q <= print_part;
    hash_class <= key_class;
  end

  // second stage: fold the quarters
  always_comb begin
    bucket = BUCKET_OFFSET[BUCKET_USED-1:0];
    hash_fp = PRINT_OFFSET[FP_BITS-1:0];
    for (int g = 0; g < GROUPS; g++) begin
      bucket = bucket ^ bucket_part_q[g];
      hash_fp = hash_fp ^ print_part_q[g];
    end
  end

  assign hash_shard = bucket[1:0];
  assign hash_bank = BANK_BITS'(({4'd0, bucket[9:2]} * 12'(BANKS)) >> 8);
  assign hash_row = bucket[17:10];

endmodule
