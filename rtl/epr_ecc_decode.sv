// Single-error correction and double-error detection of a (72,64) Hsiao word.
module epr_ecc_decode (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        odd;
  logic        check_bit;
  logic        matched;

  // SAME MATRIX AS THE ENCODER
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

  // SYNDROME
  epr_ecc_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;
  assign odd = ^syndrome;

  // CORRECTION
  // A one-hot syndrome is a check-bit error, which needs no data change. An
  // odd syndrome that matches no column at all is reported as uncorrectable.
  always_comb begin
    for (integer bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
      flip[bit_index] = (syndrome == COLUMNS[bit_index]);
    end
  end

  assign check_bit = (syndrome != 8'h00) & ((syndrome & (syndrome - 8'h01)) == 8'h00);
  assign matched = (|flip) | check_bit;
  assign corrected = data ^ flip;
  assign single_error = odd & matched;
  assign double_error = (syndrome != 8'h00) & ~single_error;

endmodule
