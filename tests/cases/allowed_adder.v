// ============================================================================
// allowed_adder.v : the same adder built from cells on the list
// ============================================================================

module allowed_adder (
  input  wire a,
  input  wire b,
  input  wire carry_in,
  input  wire clk,
  output wire sum_q,
  output wire carry_out
);

  wire half;
  wire sum;

  sky130_fd_sc_hd__xor2_1 u_half (
    .A (a),
    .B (b),
    .X (half)
  );

  sky130_fd_sc_hd__xor2_1 u_sum (
    .A (half),
    .B (carry_in),
    .X (sum)
  );

  sky130_fd_sc_hd__maj3_1 u_carry (
    .A (a),
    .B (b),
    .C (carry_in),
    .X (carry_out)
  );

  sky130_fd_sc_hd__dfxtp_1 u_sum_reg (
    .CLK (clk),
    .D   (sum),
    .Q   (sum_q)
  );

  sky130_fd_sc_hd__tapvpwrvgnd_1 u_tap ();

endmodule
