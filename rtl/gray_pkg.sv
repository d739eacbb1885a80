// ----------------------------------------------------------------------------
// gray_pkg.sv  Gray code conversion of FIFO pointers
// ----------------------------------------------------------------------------

package gray_pkg;

  localparam int GRAY_BITS = 32;   // widest pointer

  // A narrower pointer is passed zero-extended, and both conversions then
  // give it in the low bits. An increment must wrap at the pointer's own
  // width before the call, or the carry lands in the Gray code.
  function automatic logic [GRAY_BITS-1:0] to_gray(input logic [GRAY_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [GRAY_BITS-1:0] from_gray(input logic [GRAY_BITS-1:0] code);
    logic [GRAY_BITS-1:0] value;
    value[GRAY_BITS-1] = code[GRAY_BITS-1];
    for (int i = GRAY_BITS - 2; i >= 0; i--)
      value[i] = value[i+1] ^ code[i];
    return value;
  endfunction

endpackage
