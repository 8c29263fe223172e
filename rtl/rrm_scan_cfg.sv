module rrm_scan_cfg
  import rrm_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_mode_tck,
  input  logic                     serial_tck,
  output logic                     test_mode,
  input  logic [79:0]              scan_in,
  output logic [79:0]              scan_out,
  output logic [15:0]              top_chain_head,
  input  logic [15:0]              top_chain_tail,
  output logic [SHARDS-1:0][15:0]  shard_scan_in,
  input  logic [SHARDS-1:0][15:0]  shard_scan_out
);

  logic serial;
  logic [SHARDS-1:0][15:0] shard_chain_source;
  logic [79:0] scan_out_next;
  logic [SHARDS-1:0][15:0] shard_lockup_q;

  rrm_sync u_sync_test_mode (
    .clk(clk),
    .d(test_mode_tck),
    .q(test_mode)
  );

  rrm_sync u_sync_serial (
    .clk(clk),
    .d(serial_tck),
    .q(serial)
  );

  assign top_chain_head = scan_in[15:0];

  // shard chain heads
  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      for (int j = 0; j < 16; j++) begin
        if (!serial) begin
          shard_chain_source[s][j] = scan_in[16 + 16 * s + j];
        end else if (s == 0) begin
          shard_chain_source[s][j] = top_chain_tail[j];
        end else begin
          shard_chain_source[s][j] = shard_scan_out[s - 1][j];
        end
      end
    end
  end

  for (genvar s = 0; s < SHARDS; s++) begin : g_shard
    for (genvar j = 0; j < 16; j++) begin : g_chain
      rrm_lockup u_lockup (
        .clk(clk),
        .d(shard_chain_source[s][j] & test_mode),
        .q(shard_lockup_q[s][j])
      );

      assign shard_scan_in[s][j] = shard_lockup_q[s][j] & test_mode;
    end
  end

  // chain tails
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      scan_out_next[i] = serial ? shard_scan_out[SHARDS - 1][i] : top_chain_tail[i];
    end
    for (int s = 0; s < SHARDS; s++) begin
      for (int j = 0; j < 16; j++) begin
        scan_out_next[16 + 16 * s + j] = shard_scan_out[s][j];
      end
    end
  end

  // each pin is driven by a rising-edge flop, so a shard chain's lockup latch never reaches the pin
  // Test mode gates every chain crossing, so that the half-cycle paths through the lockup
  // latches carry a constant outside test mode and need no timing exception there.
  always_ff @(posedge clk) begin
    scan_out <= scan_out_next & {80{test_mode}};
  end

endmodule
