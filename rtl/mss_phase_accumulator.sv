// ============================================================================
// mss_phase_accumulator.sv : 16.32 sample-time phase, one-cycle update
// ============================================================================

// Adders whose sum wraps leave the carry output open
// verilator lint_off PINCONNECTEMPTY

module mss_phase_accumulator (
  input  logic        clk,

  input  logic [47:0] cfg_ratio,
  input  logic [15:0] cfg_lead,

  input  logic        align_load,
  input  logic [15:0] align_index,

  output logic [47:0] phase
);

  logic [47:0] phase_next;
  logic [15:0] align_sum;
  logic [15:0] align_carry;
  logic [15:0] align_whole;

  // ---------------------------------------------------------------------------
  // Free-running step
  // ---------------------------------------------------------------------------
  mss_prefix_adder #(
    .WIDTH (48)
  ) u_step (
    .a         (phase),
    .b         (cfg_ratio),
    .carry_in  (1'b0),
    .sum       (phase_next),
    .carry_out ()
  );

  // ---------------------------------------------------------------------------
  // ALIGN value
  // ---------------------------------------------------------------------------
  // The aligned phase (I + cfg_lead) * 2^32 has a zero fraction, so one step past
  // it is a three-row add on the whole part and a copy of the ratio fraction.
  mss_compressor_3to2 #(
    .WIDTH (16)
  ) u_align_rows (
    .a     (align_index),
    .b     (cfg_lead),
    .c     (cfg_ratio[47:32]),
    .sum   (align_sum),
    .carry (align_carry)
  );

  mss_prefix_adder #(
    .WIDTH (16)
  ) u_align_add (
    .a         (align_sum),
    .b         (align_carry),
    .carry_in  (1'b0),
    .sum       (align_whole),
    .carry_out ()
  );

  // ---------------------------------------------------------------------------
  // Phase register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (align_load) begin
      phase <= {align_whole, cfg_ratio[31:0]};
    end else begin
      phase <= phase_next;
    end
  end

endmodule
