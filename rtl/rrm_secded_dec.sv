module rrm_secded_dec (
  input  logic [31:0] code_data,
  input  logic [6:0]  syndrome,
  input  logic        mask_raw,
  input  logic [6:0]  mask_column,
  output logic [31:0] data,
  output logic        mask_bit,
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

  // syndromes that no single flipped bit gives: the columns are the first 32 values of weight three
  function automatic logic [127:0] double_table();
    int weight;
    int columns_seen;
    logic [6:0] value;
    columns_seen = 0;
    for (int v = 0; v < 128; v++) begin
      value = 7'(v);
      weight = 0;
      for (int k = 0; k < 7; k++) begin
        weight = weight + int'(value[k]);
      end
      double_table[v] = (v != 0) && (weight != 1) && !(weight == 3 && columns_seen < 32);
      if (weight == 3) begin
        columns_seen = columns_seen + 1;
      end
    end
  endfunction

  localparam logic [31:0][6:0] COLUMNS = column_table();
  localparam logic [127:0] DOUBLE = double_table();

  logic [31:0] flip;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = (syndrome == COLUMNS[i]);
    end
  end

  assign uncorrectable = DOUBLE[syndrome];
  assign corrected = (syndrome != 7'd0) & !uncorrectable;
  assign data = uncorrectable ? 32'd0 : code_data ^ flip;

  // one class-mask bit, picked with its column a stage earlier, for the protection check
  assign mask_bit = (mask_raw ^ (syndrome == mask_column)) & !uncorrectable;

endmodule
