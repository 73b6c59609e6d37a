// ============================================================================
// lockup.v : three-domain scan chain with lockup flops
// ============================================================================

module tonale_mss (clk_vec, clk_smp, clk_ahb, scan_en, scan_in, scan_out);
  input        clk_vec;
  input        clk_smp;
  input        clk_ahb;
  input        scan_en;
  input  [0:0] scan_in;
  output [0:0] scan_out;

  wire tie_high;
  wire tie_low;
  wire vec_q;
  wire vec_lockup_q;
  wire ahb_q;
  wire ahb_lockup_q;

  sky130_fd_sc_hd__conb_1    scan_lockup_tie (.HI(tie_high), .LO(tie_low));
  sky130_fd_sc_hd__sdfxtp_1  vec_flop (.CLK(clk_vec), .D(tie_low), .SCD(scan_in[0]), .SCE(scan_en), .Q(vec_q));
  sky130_fd_sc_hd__dfrtn_1   scan_lockup_0 (.CLK_N(clk_vec), .D(vec_q), .RESET_B(tie_high), .Q(vec_lockup_q));
  sky130_fd_sc_hd__sdfxtp_1  ahb_flop (.CLK(clk_ahb), .D(tie_low), .SCD(vec_lockup_q), .SCE(scan_en), .Q(ahb_q));
  sky130_fd_sc_hd__dfrtn_1   scan_lockup_1 (.CLK_N(clk_ahb), .D(ahb_q), .RESET_B(tie_high), .Q(ahb_lockup_q));
  sky130_fd_sc_hd__sdfxtp_1  smp_flop (.CLK(clk_smp), .D(tie_low), .SCD(ahb_lockup_q), .SCE(scan_en), .Q(scan_out[0]));
endmodule
