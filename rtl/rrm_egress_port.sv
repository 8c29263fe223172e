module rrm_egress_port
  import rrm_pkg::*;
(
  input  logic                clk,
  input  logic                ready_enable,
  input  logic                clear,
  input  logic                egr_valid,
  output logic                egr_ready,
  // reserved key bits are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [KEY_BITS-1:0] egr_key,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                credits_ok,
  input  logic                config_steal,
  output logic                port_valid,
  output logic [175:0]        port_key
);

  always_ff @(posedge clk) begin
    if (!ready_enable) begin
      egr_ready <= 1'b0;
    end else begin
      egr_ready <= !clear & credits_ok & !config_steal;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= egr_valid & egr_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_key <= egr_key[175:0];
  end

endmodule
