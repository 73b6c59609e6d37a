// ============================================================================
// no_lockup.v : the same chain with its lockup flops removed
// ============================================================================

module tonale_mss (clk_vec, clk_smp, clk_ahb, scan_en, scan_in, scan_out);
  input        clk_vec;
  input        clk_smp;
  input        clk_ahb;
  input        scan_en;
  input  [0:0] scan_in;
  output [0:0] scan_out;

  wire tie_low;
  wire vec_q;
  wire ahb_q;

  sky130_fd_sc_hd__conb_1    scan_tie (.LO(tie_low));
  sky130_fd_sc_hd__sdfxtp_1  vec_flop (.CLK(clk_vec), .D(tie_low), .SCD(scan_in[0]), .SCE(scan_en), .Q(vec_q));
  sky130_fd_sc_hd__sdfxtp_1  ahb_flop (.CLK(clk_ahb), .D(tie_low), .SCD(vec_q), .SCE(scan_en), .Q(ahb_q));
  sky130_fd_sc_hd__sdfxtp_1  smp_flop (.CLK(clk_smp), .D(tie_low), .SCD(ahb_q), .SCE(scan_en), .Q(scan_out[0]));
endmodule
