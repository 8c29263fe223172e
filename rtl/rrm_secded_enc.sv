module rrm_secded_enc (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // odd-weight columns: the 32 lowest 7-bit values of weight three
  function automatic logic [6:0] column(input int bit_index);
    int found;
    int weight;
    logic [6:0] value;
    column = '0;
    found = 0;
    for (int v = 0; v < 128; v++) begin
      value = 7'(v);
      weight = 0;
      for (int k = 0; k < 7; k++) begin
        weight = weight + int'(value[k]);
      end
      if (weight == 3) begin
        if (found == bit_index) begin
          column = value;
        end
        found = found + 1;
      end
    end
  endfunction

  function automatic logic [6:0][31:0] check_masks();
    logic [6:0] value;
    for (int i = 0; i < 32; i++) begin
      value = column(i);
      for (int k = 0; k < 7; k++) begin
        check_masks[k][i] = value[k];
      end
    end
  endfunction

  localparam logic [6:0][31:0] CHECK_MASKS = check_masks();

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      check[k] = ^(data & CHECK_MASKS[k]);
    end
  end

endmodule
