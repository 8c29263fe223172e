module rrm_reset
  import rrm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              ready_enable,
  output logic              logic_reset,
  output logic [SHARDS-1:0] shard_rst_n
);

  logic              sync_n;
  logic              hub_n;
  logic [SHARDS-1:0] corner_n;
  logic [2:0]        local_n;

  rrm_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sync_n)
  );

  // ready registers clear straight from the synchronizer, three cycles ahead of the logic
  assign ready_enable = sync_n;

  // shard copy: hub and corner stages, like the dispatch path
  always_ff @(posedge clk) begin
    hub_n <= sync_n;
    corner_n <= {SHARDS{hub_n}};
  end

  assign shard_rst_n = corner_n;

  // top copy: the same two stages plus the shard's own input register
  always_ff @(posedge clk) begin
    local_n <= {local_n[1:0], sync_n};
  end

  assign logic_reset = !local_n[2];

endmodule
