// ============================================================================
// excluded_adder.v : netlist holding a full adder outside the cell list
// ============================================================================

module excluded_adder (
  input  wire a,
  input  wire b,
  input  wire carry_in,
  input  wire clk,
  output wire sum_q,
  output wire carry_out
);

  wire sum;

  sky130_fd_sc_hd__fa_1 u_adder (
    .A    (a),
    .B    (b),
    .CIN  (carry_in),
    .SUM  (sum),
    .COUT (carry_out)
  );

  sky130_fd_sc_hd__dfxtp_1 u_sum_reg (
    .CLK (clk),
    .D   (sum),
    .Q   (sum_q)
  );

  sky130_fd_sc_hd__tapvpwrvgnd_1 u_tap ();

  sky130_fd_sc_hd__decap_4 u_decap ();

endmodule
