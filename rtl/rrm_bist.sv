module rrm_bist
  import rrm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         bist_run_tck,
  input  logic                         tck_phase,
  output logic                         bist_active,
  output logic                         bist_running,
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

  localparam int FLUSH_EDGES = 4;

  logic run_sync;
  logic phase_sync;
  logic phase_last;
  logic tck_edge;
  logic [FLUSH_EDGES-1:0] flush;
  logic held;
  logic active;
  logic running;
  logic start;
  logic clear_fail;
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

  rrm_sync u_sync_phase (
    .clk(clk),
    .d(tck_phase),
    .q(phase_sync)
  );

  // tck edges since done fell
  // The TAP samples done through two tck flops and can capture the fail bits at any tck edge up
  // to the third after done falls, and a core reset can clear done at any time. The fail bits and
  // the next start therefore wait until four tck edges have been seen here. The count has no
  // reset, because a reset must not release the fail bits, and it settles after four edges.
  always_ff @(posedge clk) begin
    phase_last <= phase_sync;
  end

  assign tck_edge = phase_sync ^ phase_last;

  always_ff @(posedge clk) begin
    if (bist_done) begin
      flush <= '1;
    end else if (tck_edge) begin
      flush <= {flush[FLUSH_EDGES-2:0], 1'b0};
    end
  end

  assign held = |flush;

  // bist mode, also the select of every policy macro mux
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= run_sync;
    end
  end

  // a run starts once the fail bits of the last one are no longer held
  always_ff @(posedge clk) begin
    if (rst || !run_sync) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

  assign start = run_sync && !running && !held;
  assign clear_fail = !held && (rst || start);
  assign bist_active = active;
  assign bist_running = running;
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
      bist_done <= running && done_delay[1] && (&shard_bist_done);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_fail) begin
      policy_fail <= '0;
    end else if (compare) begin
      policy_fail <= policy_fail | mismatch;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SHARDS; s++) begin
      if (clear_fail) begin
        shard_fail[s] <= '0;
      end else if (running && shard_bist_done[s]) begin
        shard_fail[s] <= shard_bist_fail[s];
      end
    end
  end

  assign bist_fail = {shard_fail, policy_fail};

endmodule
