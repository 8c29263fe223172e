module rrm_ingress_port
  import rrm_pkg::*;
(
  input  logic                clk,
  input  logic                ready_enable,
  input  logic                clear,
  input  logic                ing_valid,
  output logic                ing_ready,
  // reserved key bits are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [KEY_BITS-1:0] ing_key,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]         ing_handle,
  input  logic                rob_space,
  input  logic                credits_ok,
  input  logic                hold_ahead,
  output logic                port_valid,
  output logic [175:0]        port_key,
  output logic [15:0]         port_handle
);

  logic accept;
  logic write_accept;
  logic [2:1] write_seen;
  logic ready_ahead;

  assign accept = ing_valid & ing_ready;

  // a configuration write takes the port away from the next cycle on
  assign write_accept = accept & (ing_key[KEY_KIND_LSB +: 4] == 4'd1);

  // The conditions from the hub are registered one cycle ahead, so that the ready register
  // can sit at the pins with the key pins one gate from it. The reorder-buffer level is a cycle
  // older there, which its margin of four slots covers. A write in its first two cycles after
  // acceptance is seen here.
  always_ff @(posedge clk) begin
    if (clear) begin
      ready_ahead <= 1'b0;
      write_seen <= '0;
    end else begin
      ready_ahead <= rob_space & credits_ok & !hold_ahead;
      write_seen <= {write_seen[1], write_accept};
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_enable) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= ready_ahead & !clear & !write_accept & !(|write_seen);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    port_key <= ing_key[175:0];
    port_handle <= ing_handle;
  end

endmodule
