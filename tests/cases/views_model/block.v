// ============================================================================
// block.v : two-register block for the model check's self-test
// ============================================================================

module tonale_mss (clk_vec, vec_valid, vec_busy);
  input clk_vec;
  input vec_valid;
  output vec_busy;

  wire clock_leaf;
  wire valid_buffered;
  wire valid_held;
  wire busy_held;

  sky130_fd_sc_hd__clkbuf_4 u_clock (.A(clk_vec), .X(clock_leaf));
  sky130_fd_sc_hd__buf_2 u_input (.A(vec_valid), .X(valid_buffered));
  sky130_fd_sc_hd__dfxtp_1 u_first (.CLK(clock_leaf), .D(valid_buffered), .Q(valid_held));
  sky130_fd_sc_hd__dfxtp_1 u_second (.CLK(clock_leaf), .D(valid_held), .Q(busy_held));
  sky130_fd_sc_hd__buf_2 u_output (.A(busy_held), .X(vec_busy));
endmodule
