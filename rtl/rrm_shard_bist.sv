module rrm_shard_bist
  import rrm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           bist_run,
  input  logic [BANKS-1:0][ROW_BITS-1:0] read_data,

  output logic                           bank_clear,
  output logic                           ram_test,
  output logic                           ram_test_ce,
  output logic                           ram_test_we,
  output logic [ROW_INDEX_BITS-1:0]      ram_test_addr,
  output logic                           ram_test_bit,
  output logic                           bist_done,
  output logic [BANKS-1:0]               bist_fail
);

  localparam logic [ROW_INDEX_BITS-1:0] LAST_ROW = '1;

  // march C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] ELEMENT_WRITE_ZERO = 3'd0;
  localparam logic [2:0] ELEMENT_UP_ZERO = 3'd1;
  localparam logic [2:0] ELEMENT_UP_ONE = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_ZERO = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_ONE = 3'd4;
  localparam logic [2:0] ELEMENT_READ_ZERO = 3'd5;

  typedef enum logic [1:0] {
    TEST_INIT,
    TEST_IDLE,
    TEST_MARCH,
    TEST_DONE
  } state_t;

  state_t                    state;
  logic [2:0]                element;
  logic [ROW_INDEX_BITS-1:0] address;
  logic                      second;
  logic                      pair;
  logic                      descending;
  logic                      reading;
  logic                      read_value;
  logic                      write_value;
  logic                      last_op;
  logic [ROW_INDEX_BITS-1:0] end_address;
  logic [ROW_INDEX_BITS-1:0] next_start;
  logic                      check_first;
  logic                      check_second;
  logic                      expect_first;
  logic                      expect_second;
  logic [BANKS-1:0]          mismatch;

  // current march step
  assign pair = element != ELEMENT_WRITE_ZERO && element != ELEMENT_READ_ZERO;
  assign descending = element == ELEMENT_DOWN_ZERO || element == ELEMENT_DOWN_ONE;
  assign reading = element == ELEMENT_READ_ZERO || (pair && !second);
  assign read_value = element == ELEMENT_UP_ONE || element == ELEMENT_DOWN_ONE;
  assign write_value = element == ELEMENT_UP_ZERO || element == ELEMENT_DOWN_ZERO;
  assign last_op = !pair || second;
  assign end_address = descending ? '0 : LAST_ROW;
  assign next_start = element == ELEMENT_UP_ONE || element == ELEMENT_DOWN_ZERO ? LAST_ROW : '0;

  // the init walk writes zeros through the test port, which already carries a row address
  // and whole-row data to every bank
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= TEST_INIT;
      element <= ELEMENT_WRITE_ZERO;
      address <= '0;
      second <= 1'b0;
    end else begin
      case (state)
        TEST_INIT: begin
          if (bist_run) begin
            state <= TEST_MARCH;
            element <= ELEMENT_WRITE_ZERO;
            address <= '0;
            second <= 1'b0;
          end else begin
            if (address == LAST_ROW) begin
              state <= TEST_IDLE;
            end
            address <= address + ROW_INDEX_BITS'(1);
          end
        end
        TEST_IDLE: begin
          if (bist_run) begin
            state <= TEST_MARCH;
            element <= ELEMENT_WRITE_ZERO;
            address <= '0;
            second <= 1'b0;
          end
        end
        TEST_MARCH: begin
          if (!bist_run) begin
            state <= TEST_INIT;
            address <= '0;
          end else if (!last_op) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (address != end_address) begin
              address <= descending ? address - ROW_INDEX_BITS'(1) : address + ROW_INDEX_BITS'(1);
            end else if (element == ELEMENT_READ_ZERO) begin
              state <= TEST_DONE;
            end else begin
              element <= element + 3'd1;
              address <= next_start;
            end
          end
        end
        default: begin
          if (!bist_run) begin
            state <= TEST_INIT;
            address <= '0;
          end
        end
      endcase
    end
  end

  // test port to every bank
  assign ram_test = state != TEST_IDLE;
  assign ram_test_ce = (state == TEST_INIT && !rst) || state == TEST_MARCH;
  assign ram_test_we = state == TEST_INIT || (state == TEST_MARCH && !reading);
  assign ram_test_addr = address;
  assign ram_test_bit = state == TEST_MARCH && write_value;

  always_ff @(posedge clk) begin
    bank_clear <= rst || state != TEST_IDLE;
  end

  // compare, aligned with the banks' row registers
  always_ff @(posedge clk) begin
    if (rst) begin
      check_first <= 1'b0;
      check_second <= 1'b0;
    end else begin
      check_first <= state == TEST_MARCH && reading;
      check_second <= check_first;
    end
  end

  always_ff @(posedge clk) begin
    expect_first <= read_value;
    expect_second <= expect_first;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      mismatch[b] = expect_second ? !(&read_data[b]) : |read_data[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == TEST_INIT || state == TEST_IDLE) begin
      bist_fail <= '0;
    end else if (check_second) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= state == TEST_DONE && !check_first && !check_second;
    end
  end

endmodule
