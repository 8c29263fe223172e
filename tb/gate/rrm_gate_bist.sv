`timescale 1ns / 1ps

module rrm_gate_bist;

  `include "rrm_gate_bench.svh"

  localparam logic [3:0] IR_BIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam int STATUS_BITS = MACROS + 1;
  localparam int WALK_LIMIT = 6000;
  localparam longint DEADLINE = 30000;
  localparam longint FIRST_POLL = 20500;
  localparam longint POLL_STEP = 1500;

  // a status read captures at most three and a half test clocks after it starts
  localparam longint CAPTURE_LEAD = longint'(3.5 * TCK_PERIOD / CLK_PERIOD) + 1;
  localparam longint IDLE_STEP = longint'(TCK_PERIOD / CLK_PERIOD) + 1;

  logic [63:0] status;
  longint run_update;
  longint capture_cycle;
  longint update_cycle;
  longint target;
  int waited;
  int failing;

  task automatic read_status();
    tap_ir(IR_BIST_STATUS);
    tap_dr(STATUS_BITS, '0, status, capture_cycle, update_cycle);
  endtask

  initial begin
    reset_both();
    wait_ready(WALK_LIMIT, waited);
    if (waited >= WALK_LIMIT) fail("ready outputs did not rise after the reset");
    tap_idle(2);
    check_idcode();

    // start BIST
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 64'd1, status, capture_cycle, run_update);
    $display("BIST_CTRL run set at cycle %0d", run_update);
    tap_ir(IR_BIST_STATUS);

    // poll BIST_STATUS, the last capture falling on the deadline
    target = FIRST_POLL;
    forever begin
      if (target > DEADLINE) target = DEADLINE;
      while (cycle + CAPTURE_LEAD + IDLE_STEP < run_update + target) tap_idle(1);
      tap_dr(STATUS_BITS, '0, status, capture_cycle, update_cycle);
      if ($isunknown(status[0])) fail("BIST_STATUS done is unknown");
      if (status[0] === 1'b1 || target == DEADLINE) break;
      $display("BIST not done at the capture %0d core cycles after the update", capture_cycle - run_update);
      target += POLL_STEP;
    end

    if (status[0] !== 1'b1) begin
      fail($sformatf("BIST not done at the capture %0d cycles after the update", capture_cycle - run_update));
    end else begin
      $display("BIST done seen at the capture %0d core cycles after the update (limit %0d)",
               capture_cycle - run_update, DEADLINE);
      if (capture_cycle - run_update > DEADLINE) fail("BIST done seen after the deadline");
      failing = 0;
      for (int i = 0; i < MACROS; i++) begin
        if (status[1 + i] !== 1'b0) begin
          failing++;
          fail($sformatf("macro %0d (%s) fails BIST, status bit %b", i, macro_name(i), status[1 + i]));
        end
      end
      $display("BIST_STATUS %h: %0d of %0d macros pass", status[STATUS_BITS-1:0], MACROS - failing, MACROS);
    end

    // clearing run ends BIST and starts the init walk
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 64'd0, status, capture_cycle, update_cycle);
    wait_ready(WALK_LIMIT, waited);
    if (waited >= WALK_LIMIT) fail("ready outputs did not rise after BIST");
    read_status();
    if (status[0] !== 1'b0) fail($sformatf("BIST_STATUS done is %b after run was cleared", status[0]));
    finish_test("gate BIST");
  end

endmodule
