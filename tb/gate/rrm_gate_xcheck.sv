`timescale 1ns / 1ps

module rrm_gate_xcheck;

  `include "rrm_gate_bench.svh"

  localparam int WALK_LIMIT = 6000;
  localparam int WATCH_CYCLES = 400;
  localparam int KEYS = 16;
  localparam int SEND_LIMIT = 64;

  bit watching = 1'b0;
  bit in_reset = 1'b0;
  longint watch_start = 0;
  int data_x_cycles = 0;
  int idle_x_cycles = 0;
  int verdicts = 0;
  logic [31:0] data_x_bits = '0;

  // control outputs are checked on every falling clock edge once the resets have had
  // time to pass the synchronizer and the reset registers
  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(egr_ready)) fail("egr_ready is unknown");
      if ($isunknown(ing_ready)) fail("ing_ready is unknown");
      if ($isunknown(vrd_valid)) fail("vrd_valid is unknown");
      if ($isunknown(tdo)) fail("tdo is unknown");
      if ($isunknown(scan_out)) fail($sformatf("scan_out is unknown: %h", scan_out));
      if (scan_out !== '0) fail($sformatf("scan_out is not 0 in functional mode: %h", scan_out));
      if (in_reset && (egr_ready !== 1'b0 || ing_ready !== 1'b0)) fail("a ready output is not 0 in reset");
      if (vrd_valid === 1'b0 && !in_reset && $isunknown(vrd_data)) idle_x_cycles++;
      if (vrd_valid === 1'b1 && $isunknown(vrd_data)) begin
        data_x_cycles++;
        for (int i = 0; i < 32; i++) begin
          if ($isunknown(vrd_data[i])) data_x_bits[i] = 1'b1;
        end
      end
    end
  end

  // key on one port, with its valid held until it is taken
  task automatic send_ingress(logic [191:0] key, logic [15:0] handle);
    int waited = 0;
    @(negedge clk);
    ing_valid = 1'b1;
    ing_key = key;
    ing_handle = handle;
    do begin
      @(posedge clk);
      waited++;
    end while (ing_ready !== 1'b1 && waited < SEND_LIMIT);
    if (waited >= SEND_LIMIT) fail("an ingress key was not taken");
    @(negedge clk);
    ing_valid = 1'b0;
  endtask

  task automatic send_egress(logic [191:0] key);
    int waited = 0;
    @(negedge clk);
    egr_valid = 1'b1;
    egr_key = key;
    do begin
      @(posedge clk);
      waited++;
    end while (egr_ready !== 1'b1 && waited < SEND_LIMIT);
    if (waited >= SEND_LIMIT) fail("an egress key was not taken");
    @(negedge clk);
    egr_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (watching && vrd_valid === 1'b1 && vrd_ready === 1'b1) verdicts++;
  end

  initial begin
    int waited;
    logic [191:0] key;

    // from the unknown start state: the clocks run, then both resets, and the watch starts
    // once the core reset has passed the synchronizer and the reset registers
    wait_cycles(20);
    @(negedge clk);
    $display("before the resets: egr_ready %b, ing_ready %b, vrd_valid %b, tdo %b, scan_out[0] %b",
             egr_ready, ing_ready, vrd_valid, tdo, scan_out[0]);
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    wait_cycles(8);
    watch_start = cycle;
    watching = 1'b1;
    in_reset = 1'b1;
    #(2 * TCK_PERIOD);
    trst_n = 1'b1;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    $display("resets released at cycle %0d", cycle);

    // init walk
    wait_ready(WALK_LIMIT, waited);
    if (waited >= WALK_LIMIT) begin
      fail($sformatf("ready outputs did not rise within %0d cycles (egr_ready %b, ing_ready %b)",
                     WALK_LIMIT, egr_ready, ing_ready));
    end else begin
      $display("both ready outputs high %0d cycles after the reset ended", waited);
    end

    // idle, then a few keys of each port and the TAP
    wait_cycles(WATCH_CYCLES);
    tap_idle(2);
    check_idcode();
    for (int i = 0; i < KEYS; i++) begin
      key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      key[175:172] = 4'd0;
      send_egress(key);
      send_ingress(key, 16'(i));
    end
    wait_cycles(WATCH_CYCLES);

    if (verdicts != KEYS) fail($sformatf("%0d verdicts for %0d ingress keys", verdicts, KEYS));
    if (data_x_cycles > 0) begin
      $display("NOTE vrd_data unknown in %0d verdict cycles, bits %h", data_x_cycles, data_x_bits);
    end else if (verdicts > 0) begin
      $display("vrd_data known in all %0d verdicts", verdicts);
    end
    if (idle_x_cycles > 0) $display("NOTE vrd_data unknown in %0d cycles without a verdict", idle_x_cycles);
    $display("control outputs checked from cycle %0d to %0d", watch_start, cycle);
    finish_test("gate x-check");
  end

endmodule
