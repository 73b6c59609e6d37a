// ============================================================================
// enable_chain.v : scan_en through four buffers to two flops and a gate
// ============================================================================

module tonale_mss (clk_vec, clk_smp, clk_ahb, scan_en, scan_in, scan_out);
  input        clk_vec;
  input        clk_smp;
  input        clk_ahb;
  input        scan_en;
  input  [0:0] scan_in;
  output [0:0] scan_out;

  wire enable_1;
  wire enable_2;
  wire enable_3;
  wire enable_4;
  wire tie_low;
  wire tie_high;
  wire gated_clock;
  wire vec_q;

  sky130_fd_sc_hd__conb_1    enable_tie (.HI(tie_high), .LO(tie_low));
  sky130_fd_sc_hd__buf_1     scan_en_buffer_1 (.A(scan_en), .X(enable_1));
  sky130_fd_sc_hd__buf_1     scan_en_buffer_2 (.A(enable_1), .X(enable_2));
  sky130_fd_sc_hd__buf_1     scan_en_buffer_3 (.A(enable_2), .X(enable_3));
  sky130_fd_sc_hd__buf_1     scan_en_buffer_4 (.A(enable_3), .X(enable_4));
  sky130_fd_sc_hd__sdlclkp_1 ahb_gate (.CLK(clk_smp), .GATE(tie_low), .SCE(enable_4), .GCLK(gated_clock));
  sky130_fd_sc_hd__sdfxtp_1  vec_flop (.CLK(clk_vec), .D(tie_low), .SCD(scan_in[0]), .SCE(enable_4), .Q(vec_q));
  sky130_fd_sc_hd__sdfxtp_1  ahb_flop (.CLK(clk_ahb), .D(tie_high), .SCD(vec_q), .SCE(enable_2), .Q(scan_out[0]));
endmodule
