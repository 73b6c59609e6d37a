// ============================================================================
// mss_compressor_3to2.sv : carry-save compressor, three rows to two
// ============================================================================

module mss_compressor_3to2 #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // The carry out of the top bit is dropped, so rows add modulo 2^WIDTH
  assign sum   = a ^ b ^ c;
  assign carry = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (c[WIDTH-2:0] & (a[WIDTH-2:0] | b[WIDTH-2:0])), 1'b0};

endmodule
