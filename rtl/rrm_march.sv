module rrm_march #(
  parameter int ADDR_BITS = 11
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 run,
  input  logic                 start,
  output logic                 ram_ce,
  output logic                 ram_we,
  output logic [ADDR_BITS-1:0] ram_addr,
  output logic                 ram_data,
  output logic                 read,
  output logic                 expect_data,
  output logic                 done
);

  // elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDR_BITS-1:0] TOP_ADDR = '1;

  logic running;
  logic [2:0] element;
  logic write_half;
  logic [ADDR_BITS-1:0] addr;
  logic pair;
  logic down;
  logic next_down;
  logic element_end;

  assign pair = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign element_end = down ? (addr == '0) : (addr == TOP_ADDR);

  // sequencer
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      running <= 1'b0;
      element <= '0;
      write_half <= 1'b0;
      addr <= '0;
      done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      write_half <= 1'b0;
      addr <= '0;
      done <= 1'b0;
    end else if (running) begin
      if (pair && !write_half) begin
        write_half <= 1'b1;
      end else begin
        write_half <= 1'b0;
        if (!element_end) begin
          addr <= down ? addr - 1'b1 : addr + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
          done <= 1'b1;
        end else begin
          element <= element + 1'b1;
          addr <= next_down ? TOP_ADDR : '0;
        end
      end
    end
  end

  // the odd elements write ones and read zeros, the even ones the reverse
  assign ram_ce = running;
  assign ram_we = running && (element == 3'd0 || write_half);
  assign ram_addr = addr;
  assign ram_data = element[0];
  assign read = running && !ram_we;
  assign expect_data = !element[0];

endmodule
