module rrm_verdict_port (
  input  logic        clk,
  input  logic        clear,
  input  logic        push_valid,
  input  logic [31:0] push_word,
  output logic        space,
  output logic        vrd_valid,
  input  logic        vrd_ready,
  output logic [31:0] vrd_data
);

  logic        skid_valid;
  logic [31:0] skid_word;
  logic        take;

  // the reorder buffer sees only registered state: a word that meets a stalled port waits in the skid register
  assign space = !skid_valid;
  assign take = vrd_ready | !vrd_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      vrd_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take) begin
        vrd_valid <= skid_valid | push_valid;
      end
      if (take) begin
        skid_valid <= 1'b0;
      end else if (push_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      vrd_data <= skid_valid ? skid_word : push_word;
    end
    if (!take && push_valid) begin
      skid_word <= push_word;
    end
  end

endmodule
