module rrm_policy (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             clear,
  input  logic             read_valid,
  input  logic             read_count,
  input  logic [11:0]      read_customer,
  input  logic             write_valid,
  input  logic [11:0]      write_customer,
  input  logic [38:0]      write_code,
  input  logic             walk_write,
  input  logic [10:0]      walk_addr,
  input  logic             bist_sel,
  input  logic [1:0]       bist_ce,
  input  logic [1:0]       bist_we,
  input  logic [1:0][10:0] bist_addr,
  input  logic [1:0][38:0] bist_wdata,
  output logic [1:0][38:0] ram_rdata,
  input  logic [3:0]       check_class,
  output logic             protect,
  output logic [29:0]      word,
  output logic             word_double,
  output logic             ecc_event
);

  logic [1:0]  ram_ce;
  logic [1:0]  ram_clock_enable;
  logic [1:0]  ram_we;
  logic [10:0] ram_addr;
  logic [38:0] ram_wdata;
  logic        macro_select;
  logic        count_read;
  logic [38:0] raw_code;
  logic        raw_count;
  logic [6:0]  expected;
  logic [6:0]  syndrome;
  logic [31:0] code_data;
  logic [6:0]  class_column;
  logic        mask_raw;
  logic [6:0]  mask_column;
  logic        decode_count;
  logic        corrected;

  // bits 31:30 are reserved and never answered
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] decoded;
  // verilator lint_on UNUSEDSIGNAL

  // macro access: init walk, then a configuration write, then a read
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_ce[m] = walk_write | (write_valid & (write_customer[11] == 1'(m))) | (read_valid & (read_customer[11] == 1'(m)));
      ram_we[m] = walk_write | (write_valid & (write_customer[11] == 1'(m)));
      // a write opens both macros, since its customer is selected late
      ram_clock_enable[m] = walk_write | write_valid | (read_valid & (read_customer[11] == 1'(m)));
    end
  end

  assign ram_addr = walk_write ? walk_addr : (write_valid ? write_customer[10:0] : read_customer[10:0]);
  assign ram_wdata = walk_write ? 39'd0 : write_code;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    rrm_policy_ram u_ram (
      .clk          (clk),
      .clock_enable (ram_clock_enable[m]),
      .test_enable  (test_enable),
      .ce           (ram_ce[m]),
      .we           (ram_we[m]),
      .addr         (ram_addr),
      .wdata        (ram_wdata),
      .rdata        (ram_rdata[m]),
      .bist_sel     (bist_sel),
      .bist_ce      (bist_ce[m]),
      .bist_we      (bist_we[m]),
      .bist_addr    (bist_addr[m]),
      .bist_wdata   (bist_wdata[m])
    );
  end

  // macro output register
  always_ff @(posedge clk) begin
    macro_select <= read_customer[11];
    raw_code <= ram_rdata[macro_select];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count_read <= 1'b0;
      raw_count <= 1'b0;
    end else begin
      count_read <= read_valid & read_count & !write_valid & !walk_write;
      raw_count <= count_read;
    end
  end

  // syndrome register, ahead of the correction; the class-mask bit of the key and its
  // check column are picked here, off the path of the check
  rrm_secded_enc u_check (
    .data  (raw_code[31:0]),
    .check (expected)
  );

  rrm_secded_enc u_column (
    .data  (32'd1 << check_class),
    .check (class_column)
  );

  always_ff @(posedge clk) begin
    syndrome <= expected ^ raw_code[38:32];
    code_data <= raw_code[31:0];
    mask_raw <= raw_code[6'(check_class)];
    mask_column <= class_column;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      decode_count <= 1'b0;
    end else begin
      decode_count <= raw_count;
    end
  end

  rrm_secded_dec u_decode (
    .code_data     (code_data),
    .syndrome      (syndrome),
    .mask_raw      (mask_raw),
    .mask_column   (mask_column),
    .data          (decoded),
    .mask_bit      (protect),
    .corrected     (corrected),
    .uncorrectable (word_double)
  );

  assign word = decoded[29:0];

  assign ecc_event = decode_count & (corrected | word_double);

endmodule
