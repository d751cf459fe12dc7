// Check bits of a (72,64) Hsiao SEC-DED code.
module epr_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // COLUMNS OF THE CHECK MATRIX
  // Data bits 0 to 55 take the weight-3 columns in increasing order, bits 56
  // to 63 the eight rotations of 8'h1f, so every row holds 26 data bits.
  function automatic logic [63:0][7:0] hsiao_columns();
    integer found;
    integer weight;
    logic [7:0] value;
    hsiao_columns = '0;
    found = 0;
    for (integer candidate = 0; candidate < 256; candidate = candidate + 1) begin
      value = candidate[7:0];
      weight = 0;
      for (integer bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        weight = weight + integer'(value[bit_index]);
      end
      if ((weight == 3) && (found < 56)) begin
        hsiao_columns[found] = value;
        found = found + 1;
      end
    end
    value = 8'h1f;
    for (integer rotation = 56; rotation < 64; rotation = rotation + 1) begin
      hsiao_columns[rotation] = value;
      value = {value[6:0], value[7]};
    end
  endfunction

  localparam logic [63:0][7:0] COLUMNS = hsiao_columns();

  // PARITY TREES
  always_comb begin
    check = 8'h00;
    for (integer bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
      check = check ^ (COLUMNS[bit_index] & {8{data[bit_index]}});
    end
  end

endmodule
