module rrm_secded_dec (
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // same column order as rrm_secded_enc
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

  function automatic logic [31:0][6:0] column_table();
    for (int i = 0; i < 32; i++) begin
      column_table[i] = column(i);
    end
  endfunction

  localparam logic [31:0][6:0] COLUMNS = column_table();

  logic [6:0]  expected;
  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic        check_bit_error;
  logic        data_bit_error;

  rrm_secded_enc u_check (
    .data  (code[31:0]),
    .check (expected)
  );

  assign syndrome = expected ^ code[38:32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = (syndrome == COLUMNS[i]);
    end
  end

  // a weight-one syndrome is a flipped check bit
  assign check_bit_error = (syndrome != 7'd0) & ((syndrome & (syndrome - 7'd1)) == 7'd0);
  assign data_bit_error = |flip;
  assign corrected = check_bit_error | data_bit_error;
  assign uncorrectable = (syndrome != 7'd0) & !corrected;
  assign data = uncorrectable ? 32'd0 : code[31:0] ^ flip;

endmodule
