// ----------------------------------------------------------------------------
// secded.sv  Hsiao (72,64) SECDED encoder and decoder
// ----------------------------------------------------------------------------
// A code word is {check[7:0], data[63:0]}. Both halves are combinational, so
// one instance can serve a write port and a read port on different clocks.

module secded (
  input  logic [63:0] encode_data,
  output logic [7:0]  encode_check,

  input  logic [71:0] decode_word,
  output logic [63:0] decode_data,
  output logic        decode_single,
  output logic        decode_double
);

  // ==========================================================================
  // Check matrix
  // ==========================================================================
  // Data bits 0 to 55 take the 56 weight-3 columns in ascending order. Bits
  // 56 to 59 take 0xF0 plus one low bit and bits 60 to 63 take 0x0F plus one
  // high bit, so every row covers 26 data bits and the parity trees are
  // equally deep. Check bit j is column 1 << j.

  // The tables are flat vectors because Icarus takes no packed array
  // parameters. Column i is COLUMNS[8*i +: 8], row r is ROWS[64*r +: 64].

  function automatic logic [511:0] data_columns();
    int found;
    found = 0;
    data_columns = '0;
    for (int value = 0; value < 256; value++)
      if ($countones(8'(value)) == 3) begin
        data_columns[8*found +: 8] = 8'(value);
        found++;
      end
    for (int place = 0; place < 4; place++) begin
      data_columns[8*(56 + place) +: 8] = 8'hf0 | 8'(1 << place);
      data_columns[8*(60 + place) +: 8] = 8'h0f | 8'(16 << place);
    end
  endfunction

  function automatic logic [511:0] check_rows(input logic [511:0] columns);
    check_rows = '0;
    for (int row = 0; row < 8; row++)
      for (int bit_index = 0; bit_index < 64; bit_index++)
        check_rows[64*row + bit_index] = columns[8*bit_index + row];
  endfunction

  localparam logic [511:0] COLUMNS = data_columns();
  localparam logic [511:0] ROWS    = check_rows(COLUMNS);

  // ==========================================================================
  // Encoder
  // ==========================================================================

  always_comb
    for (int row = 0; row < 8; row++)
      encode_check[row] = ^(encode_data & ROWS[64*row +: 64]);

  // ==========================================================================
  // Decoder
  // ==========================================================================
  // The weight-5 columns were chosen so that an odd syndrome is a column or
  // a check bit unless both of its nibbles have two or more bits set. Such a
  // syndrome comes from three or more flipped bits. It is reported with the
  // double errors and corrects nothing.

  logic [63:0] stored_data;
  logic [7:0]  stored_check;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        odd, heavy;

  assign {stored_check, stored_data} = decode_word;

  always_comb begin
    for (int row = 0; row < 8; row++)
      syndrome[row] = ^(stored_data & ROWS[64*row +: 64]) ^ stored_check[row];
    for (int bit_index = 0; bit_index < 64; bit_index++)
      flip[bit_index] = syndrome == COLUMNS[8*bit_index +: 8];
  end

  assign odd   = ^syndrome;
  assign heavy = $countones(syndrome[7:4]) >= 2 && $countones(syndrome[3:0]) >= 2;

  assign decode_data   = stored_data ^ flip;
  assign decode_single = odd && !heavy;
  assign decode_double = odd ? heavy : syndrome != '0;

endmodule
