module rrm_epoch
  import rrm_pkg::*;
#(
  parameter int DELAY = 7
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic [27:0]                       length,
  input  logic                              restart,
  input  logic [3:0]                        slot_restart,
  output logic [3:0]                        slot_mature,
  output logic [SHARDS-1:0][EPOCH_BITS-1:0] shard_epoch
);

  localparam logic [27:0] SHORTEST = 28'd4096;
  localparam int TICKS = 7;
  localparam int SETTLE = 16;

  logic [27:0]                       cycle;
  logic [27:0]                       last_cycle;
  logic                              advance;
  logic [EPOCH_BITS-1:0]             epoch;
  logic [DELAY-2:0][EPOCH_BITS-1:0]  delay_line;
  logic [3:0][2:0]                   ticks;
  logic [3:0][4:0]                   settle;
  logic [4:0]                        since_advance;

  // last cycle of an epoch, taken from the length register one cycle late
  always_ff @(posedge clk) begin
    if (reset) begin
      last_cycle <= SHORTEST - 28'd1;
    end else if (length < SHORTEST) begin
      last_cycle <= SHORTEST - 28'd1;
    end else begin
      last_cycle <= length - 28'd1;
    end
  end

  assign advance = (cycle == last_cycle) & !restart;

  always_ff @(posedge clk) begin
    if (reset || restart || advance) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 28'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= '0;
    end else if (advance) begin
      epoch <= epoch + 1'b1;
    end
  end

  // broadcast: DELAY registers from the counter to the shard pins, the last one per shard
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_line <= '0;
      shard_epoch <= '0;
    end else begin
      delay_line[0] <= epoch;
      for (int i = 1; i < DELAY - 1; i++) begin
        delay_line[i] <= delay_line[i-1];
      end
      for (int s = 0; s < SHARDS; s++) begin
        shard_epoch[s] <= delay_line[DELAY-2];
      end
    end
  end

  // Advances seen by each pending change. An advance counts only from 16 cycles after the
  // change is queued, when every later egress key uses the new egress copy, and a change
  // matures 16 cycles after its seventh advance, when every shard ages lookups with the new
  // epoch. A request that the egress pipe did not record is then older than any window.
  always_ff @(posedge clk) begin
    if (reset || advance) begin
      since_advance <= '0;
    end else if (since_advance != 5'(SETTLE)) begin
      since_advance <= since_advance + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset || slot_restart[i]) begin
        settle[i] <= 5'(SETTLE);
      end else if (settle[i] != '0) begin
        settle[i] <= settle[i] - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset || slot_restart[i]) begin
        ticks[i] <= '0;
      end else if (advance && (settle[i] == '0) && (ticks[i] != 3'(TICKS))) begin
        ticks[i] <= ticks[i] + 3'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_mature[i] = (ticks[i] == 3'(TICKS)) && (since_advance == 5'(SETTLE));
    end
  end

endmodule
