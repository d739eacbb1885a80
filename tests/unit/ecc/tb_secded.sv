// ----------------------------------------------------------------------------
// tb_secded.sv  Every single and double error on the SECDED code
// ----------------------------------------------------------------------------
// The stored word is {check, data}: bits 63 to 0 data, 71 to 64 check, as the
// ECC_INJECT register numbers them.

`timescale 1ps/1ps

module tb_secded;

  int unsigned seed   = 1;
  int unsigned rng;
  int          errors = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 12) $display("ERROR: %s", what);
  endfunction

  logic [63:0] encode_data = '0;
  logic [7:0]  encode_check;
  logic [71:0] decode_word = '0;
  logic [63:0] decode_data;
  logic        decode_single, decode_double;

  secded u_code (.*);

  // ==========================================================================
  // One data word: clean, all 72 single flips, and all or some pairs
  // ==========================================================================
  int words   = 200;
  int singles = 0;
  int doubles = 0;

  task automatic try_word(input logic [63:0] data, input bit all_pairs);
    logic [71:0] stored;
    encode_data = data;
    #1;
    stored = {encode_check, data};

    decode_word = stored;
    #1;
    if (decode_data !== data || decode_single !== 1'b0 || decode_double !== 1'b0)
      fail($sformatf("clean 0x%016h decodes 0x%016h single %b double %b", data, decode_data,
                     decode_single, decode_double));

    for (int position = 0; position < 72; position++) begin
      decode_word = stored ^ (72'h1 << position);
      #1;
      singles++;
      if (decode_data !== data || decode_single !== 1'b1 || decode_double !== 1'b0)
        fail($sformatf("0x%016h bit %0d: data 0x%016h single %b double %b", data, position,
                       decode_data, decode_single, decode_double));
    end

    for (int first = 0; first < 72; first++)
      for (int second = first + 1; second < 72; second++) begin
        if (!all_pairs && $urandom_range(15) != 0) continue;
        decode_word = stored ^ (72'h1 << first) ^ (72'h1 << second);
        #1;
        doubles++;
        if (decode_single !== 1'b0 || decode_double !== 1'b1)
          fail($sformatf("0x%016h bits %0d and %0d: single %b double %b", data, first, second,
                         decode_single, decode_double));
      end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("words=%d", words));
    rng = seed;
    void'($urandom(rng));

    try_word('0, 1'b1);
    try_word('1, 1'b1);
    for (int b = 0; b < 64; b++) try_word(64'h1 << b, 1'b0);
    for (int n = 0; n < words / 12; n++) try_word({$urandom(), $urandom()}, 1'b1);
    for (int n = 0; n < words; n++) try_word({$urandom(), $urandom()}, 1'b0);

    $display("single errors %0d, double errors %0d", singles, doubles);
    if (errors == 0) $display("PASS tb_secded seed %0d", seed);
    else             $display("FAIL tb_secded seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
