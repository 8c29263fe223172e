module rrm_bist
  import rrm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         bist_run_tck,
  output logic                         bist_active,
  output logic                         ram_bist_sel,
  output logic [3:0]                   ram_bist_ce,
  output logic [3:0]                   ram_bist_we,
  output logic [3:0][10:0]             ram_bist_addr,
  output logic [3:0][38:0]             ram_bist_wdata,
  input  logic [3:0][38:0]             ram_rdata,
  input  logic [SHARDS-1:0]            shard_bist_done,
  input  logic [SHARDS-1:0][BANKS-1:0] shard_bist_fail,
  output logic                         bist_done,
  output logic [MACROS-1:0]            bist_fail
);

  logic run_sync;
  logic active;
  logic start;
  logic ram_ce;
  logic ram_we;
  logic [10:0] ram_addr;
  logic ram_data;
  logic read;
  logic expect_data;
  logic march_done;
  logic check_read;
  logic check_expect;
  logic compare;
  logic compare_expect;
  logic [3:0][38:0] rdata_q;
  logic [3:0] mismatch;
  logic [1:0] done_delay;
  logic [3:0] policy_fail;
  logic [SHARDS-1:0][BANKS-1:0] shard_fail;

  rrm_sync u_sync_run (
    .clk(clk),
    .d(bist_run_tck),
    .q(run_sync)
  );

  // bist mode, also the select of every policy macro mux
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= run_sync;
    end
  end

  assign start = run_sync && !active;
  assign bist_active = active;
  assign ram_bist_sel = active;

  // one sequencer drives all four policy macros
  rrm_march #(
    .ADDR_BITS(11)
  ) u_march (
    .clk(clk),
    .rst(rst),
    .run(run_sync),
    .start(start),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_data(ram_data),
    .read(read),
    .expect_data(expect_data),
    .done(march_done)
  );

  assign ram_bist_ce = {4{ram_ce}};
  assign ram_bist_we = {4{ram_we}};
  assign ram_bist_addr = {4{ram_addr}};
  assign ram_bist_wdata = {4{{39{ram_data}}}};

  // read data is registered before the compare
  always_ff @(posedge clk) begin
    if (rst) begin
      check_read <= 1'b0;
      check_expect <= 1'b0;
      compare <= 1'b0;
      compare_expect <= 1'b0;
    end else begin
      check_read <= read;
      check_expect <= expect_data;
      compare <= check_read;
      compare_expect <= check_expect;
    end
  end

  always_ff @(posedge clk) begin
    if (check_read) begin
      rdata_q <= ram_rdata;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mismatch[i] = |(rdata_q[i] ^ {39{compare_expect}});
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (rst || !run_sync) begin
      done_delay <= '0;
      bist_done <= 1'b0;
    end else begin
      done_delay <= {done_delay[0], march_done};
      bist_done <= active && done_delay[1] && (&shard_bist_done);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      policy_fail <= '0;
    end else if (compare) begin
      policy_fail <= policy_fail | mismatch;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SHARDS; s++) begin
      if (rst || start) begin
        shard_fail[s] <= '0;
      end else if (active && shard_bist_done[s]) begin
        shard_fail[s] <= shard_bist_fail[s];
      end
    end
  end

  assign bist_fail = {shard_fail, policy_fail};

endmodule
