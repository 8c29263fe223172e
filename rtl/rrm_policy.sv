module rrm_policy #(
  parameter int EXTRA_STAGE = 0
) (
  input  logic             clk,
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
  output logic [29:0]      word,
  output logic             word_double,
  output logic             ecc_event
);

  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [10:0] ram_addr;
  logic [38:0] ram_wdata;
  logic        macro_select;
  logic        count_read;
  logic [38:0] raw_code;
  logic        raw_count;
  logic [38:0] decode_code;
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
    end
  end

  assign ram_addr = walk_write ? walk_addr : (write_valid ? write_customer[10:0] : read_customer[10:0]);
  assign ram_wdata = walk_write ? 39'd0 : write_code;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    rrm_policy_ram u_ram (
      .clk        (clk),
      .ce         (ram_ce[m]),
      .we         (ram_we[m]),
      .addr       (ram_addr),
      .wdata      (ram_wdata),
      .rdata      (ram_rdata[m]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce[m]),
      .bist_we    (bist_we[m]),
      .bist_addr  (bist_addr[m]),
      .bist_wdata (bist_wdata[m])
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

  // the egress macros sit far from the hub, so their word takes one more register
  if (EXTRA_STAGE != 0) begin : g_extra
    always_ff @(posedge clk) begin
      decode_code <= raw_code;
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        decode_count <= 1'b0;
      end else begin
        decode_count <= raw_count;
      end
    end
  end else begin : g_direct
    assign decode_code = raw_code;
    assign decode_count = raw_count;
  end

  rrm_secded_dec u_decode (
    .code          (decode_code),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (word_double)
  );

  assign word = decoded[29:0];

  assign ecc_event = decode_count & (corrected | word_double);

endmodule
