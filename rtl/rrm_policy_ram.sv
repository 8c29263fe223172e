module rrm_policy_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic [38:0] bist_wdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [38:0] ram_wdata;

  assign ram_ce = bist_sel ? bist_ce : ce;
  assign ram_we = bist_sel ? bist_we : we;
  assign ram_addr = bist_sel ? bist_addr : addr;
  assign ram_wdata = bist_sel ? bist_wdata : wdata;

  fakeram7_2048x39 u_ram (
    .rd_out  (rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

endmodule
