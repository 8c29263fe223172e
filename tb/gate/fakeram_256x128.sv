`timescale 1ns / 1ps

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  logic [127:0] read_data;
  logic [127:0] stuck_mask = '0;
  logic [127:0] stuck_data = '0;

  // +stuck_macro=PATH +stuck_bit=N +stuck_value=V hold one read data bit of the instance whose
  // path ends in PATH
  initial begin
    string path;
    string here;
    int bit_index;
    int value;
    here = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", path) && path.len() <= here.len()
        && here.substr(here.len() - path.len(), here.len() - 1) == path) begin
      if (!$value$plusargs("stuck_bit=%d", bit_index)) bit_index = 0;
      if (!$value$plusargs("stuck_value=%d", value)) value = 0;
      stuck_mask[bit_index] = 1'b1;
      stuck_data[bit_index] = value[0];
      $display("%m: read data bit %0d stuck at %0d", bit_index, value[0]);
    end
  end

  // read first, and the read data holds while the enable is low
  // A write with an unknown enable, write enable or address corrupts every word, so the init
  // walk and BIST must write each word before it reads known data.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0 && (ce_in !== 1'b1 || we_in !== 1'b1 || $isunknown(addr_in))) begin
        for (int i = 0; i < 256; i++) mem[i] <= 'x;
      end else if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end
      read_data <= (ce_in !== 1'b1 || $isunknown(addr_in)) ? 'x : mem[addr_in];
    end
  end

  assign rd_out = (read_data & ~stuck_mask) | (stuck_data & stuck_mask);

endmodule
