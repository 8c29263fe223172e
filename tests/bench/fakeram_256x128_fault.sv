// bank macro with one stuck read data bit in bank 3 of shard 1
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam string FAULT_INSTANCE = "u_shard1.g_bank[3].u_bank.u_ram.u_ram";
  localparam int STUCK_BIT = 77;
  localparam logic STUCK_VALUE = 1'b1;

  logic [127:0] mem [0:255];
  logic [127:0] read_data;
  logic [127:0] stuck_mask = '0;
  string here;

  // no local declarations in this block, which would add a scope to %m
  initial begin
    here = $sformatf("%m");
    if (here.len() >= FAULT_INSTANCE.len()
        && here.substr(here.len() - FAULT_INSTANCE.len(), here.len() - 1) == FAULT_INSTANCE) begin
      stuck_mask[STUCK_BIT] = 1'b1;
      $display("%m: read data bit %0d stuck at %0d", STUCK_BIT, STUCK_VALUE);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      read_data <= mem[addr_in];
    end
  end

  assign rd_out = (read_data & ~stuck_mask) | ({128{STUCK_VALUE}} & stuck_mask);

endmodule
