// ============================================================================
// enable_logic.v : scan_en through an AND gate to a flop
// ============================================================================

module tonale_mss (clk_vec, clk_smp, clk_ahb, scan_en, scan_in, scan_out);
  input        clk_vec;
  input        clk_smp;
  input        clk_ahb;
  input        scan_en;
  input  [0:0] scan_in;
  output [0:0] scan_out;

  wire enable_1;
  wire enable_gated;
  wire tie_low;
  wire tie_high;
  wire vec_q;

  sky130_fd_sc_hd__conb_1   enable_tie (.HI(tie_high), .LO(tie_low));
  sky130_fd_sc_hd__buf_1    scan_en_buffer_1 (.A(scan_en), .X(enable_1));
  sky130_fd_sc_hd__and2_1   scan_en_gate (.A(enable_1), .B(tie_high), .X(enable_gated));
  sky130_fd_sc_hd__sdfxtp_1 vec_flop (.CLK(clk_vec), .D(tie_low), .SCD(scan_in[0]), .SCE(enable_1), .Q(vec_q));
  sky130_fd_sc_hd__sdfxtp_1 ahb_flop (.CLK(clk_ahb), .D(tie_high), .SCD(vec_q), .SCE(enable_gated), .Q(scan_out[0]));
endmodule
