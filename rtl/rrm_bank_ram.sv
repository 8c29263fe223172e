module rrm_bank_ram
  import rrm_pkg::*;
(
  input  logic                      clk,
  input  logic                      clock_enable,
  input  logic                      test_enable,
  input  logic                      ce,
  input  logic                      we,
  input  logic [ROW_INDEX_BITS-1:0] addr,
  input  logic [ROW_BITS-1:0]       wdata,
  output logic [ROW_BITS-1:0]       rdata,
  input  logic                      bist_sel,
  input  logic                      bist_ce,
  input  logic                      bist_we,
  input  logic [ROW_INDEX_BITS-1:0] bist_addr,
  input  logic [ROW_BITS-1:0]       bist_wdata
);

  logic                      ram_ce;
  logic                      ram_we;
  logic [ROW_INDEX_BITS-1:0] ram_addr;
  logic [ROW_BITS-1:0]       ram_wdata;
  logic                      ram_clk;

  assign ram_ce = bist_sel ? bist_ce : ce;
  assign ram_we = bist_sel ? bist_we : we;
  assign ram_addr = bist_sel ? bist_addr : addr;
  assign ram_wdata = bist_sel ? bist_wdata : wdata;

  // The gate opens on the caller's early superset of the access, since the chip enable
  // settles too late for the gate's latch, and whenever the test side is selected.
  rrm_clock_gate u_gate (
    .clk         (clk),
    .enable      (bist_sel || clock_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (ram_clk),
    .ce_in   (ram_ce)
  );

endmodule
