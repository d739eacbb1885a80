// ----------------------------------------------------------------------------
// register_copies.sv  Reset copies with and without keep
// ----------------------------------------------------------------------------
module register_copies (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] data,
  output logic [11:0] result
);

  logic       rst_near, rst_far;
  logic       rst_left, rst_right;
  logic [1:0] rst_pair;

  // Kept, a process each
  (* keep *)
  always_ff @(posedge clk)
    rst_near <= rst;

  (* keep *)
  always_ff @(posedge clk)
    rst_far <= rst;

  // Not kept
  always_ff @(posedge clk)
    rst_left <= rst;

  always_ff @(posedge clk)
    rst_right <= rst;

  // Kept, one process
  (* keep *)
  always_ff @(posedge clk)
    rst_pair <= {2{rst}};

  // Loads
  copy_sink u_near  (.clk, .rst(rst_near),    .data(data[1:0]),   .result(result[1:0]));
  copy_sink u_far   (.clk, .rst(rst_far),     .data(data[3:2]),   .result(result[3:2]));
  copy_sink u_left  (.clk, .rst(rst_left),    .data(data[5:4]),   .result(result[5:4]));
  copy_sink u_right (.clk, .rst(rst_right),   .data(data[7:6]),   .result(result[7:6]));
  copy_sink u_low   (.clk, .rst(rst_pair[0]), .data(data[9:8]),   .result(result[9:8]));
  copy_sink u_high  (.clk, .rst(rst_pair[1]), .data(data[11:10]), .result(result[11:10]));

endmodule

module copy_sink (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] data,
  output logic [1:0] result
);

  always_ff @(posedge clk)
    result <= rst ? 2'b00 : data;

endmodule
