// ============================================================================
// mss_trigger_position.sv : trigger position, target index and residual
// ============================================================================

// Adders whose sum wraps leave the carry output open
// verilator lint_off PINCONNECTEMPTY

module mss_trigger_position (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_reset_active,

  input  logic [47:0] cfg_ratio,
  input  logic [47:0] phase,
  input  logic [11:0] ev_offset,
  input  logic        trig_decode,

  input  logic        trig_valid,
  input  logic [1:0]  trig_kind,
  input  logic        trig_admitted,

  output logic        compress_valid,
  output logic        entry_valid,
  output logic        entry_admitted,
  output logic [1:0]  entry_kind,
  output logic [15:0] entry_target,
  output logic [31:0] entry_residual
);

  // The product offset * RATIO and the phase shifted up by 12 bits are summed
  // over 60 bits. POS is bits 59:12 of that sum, which also gives the floor.
  localparam int ROW_WIDTH = 60;

  logic [ROW_WIDTH-1:0] partial [12];
  logic [ROW_WIDTH-1:0] phase_row;
  logic [ROW_WIDTH-1:0] level1_sum   [4];
  logic [ROW_WIDTH-1:0] level1_carry [4];
  logic [ROW_WIDTH-1:0] level2_sum   [3];
  logic [ROW_WIDTH-1:0] level2_carry [3];
  logic [ROW_WIDTH-1:0] level3_sum   [2];
  logic [ROW_WIDTH-1:0] level3_carry [2];
  // verilator lint_off UNUSEDSIGNAL
  // Sum bits below 5 stand alone in their columns and never carry into the
  // position, and carry bits outside 56:5 are always zero
  logic [ROW_WIDTH-1:0] level4_sum;
  logic [ROW_WIDTH-1:0] level4_carry;
  // verilator lint_on UNUSEDSIGNAL

  logic [59:5]          row_sum;
  logic [56:5]          row_carry;
  logic [59:10]         row_pass;

  logic [ROW_WIDTH-1:0] final_sum;
  logic [ROW_WIDTH-1:0] final_carry;
  logic                 fraction_carry;
  logic [11:0]          fraction_sum_unused;

  logic [47:0]          position_sum;
  logic [47:0]          position_carry;
  logic                 position_carry_in;
  logic                 compress_admitted;
  logic [1:0]           compress_kind;

  logic [47:0]          ceiling_sum;
  logic [47:0]          ceiling_carry;
  // verilator lint_off UNUSEDSIGNAL
  // Only the whole part is kept
  logic [47:0]          ceiling_total;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]          negate_sum;
  logic [31:0]          negate_carry;
  logic [31:0]          residual;

  // ===========================================================================
  // Stage 1, partial products and phase to three rows
  // ===========================================================================
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      partial[j] = ev_offset[j] ? ({12'd0, cfg_ratio} << j) : '0;
    end
  end

  assign phase_row = {phase, 12'd0};

  // Level 1, twelve rows to eight
  for (genvar group = 0; group < 4; group++) begin : g_level1
    mss_compressor_3to2 #(
      .WIDTH (ROW_WIDTH)
    ) u_compress (
      .a     (partial[3*group]),
      .b     (partial[3*group+1]),
      .c     (partial[3*group+2]),
      .sum   (level1_sum[group]),
      .carry (level1_carry[group])
    );
  end

  // Level 2, nine rows to six
  mss_compressor_3to2 #(.WIDTH (ROW_WIDTH)) u_level2_0 (
    .a     (level1_sum[0]),
    .b     (level1_carry[0]),
    .c     (level1_sum[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  mss_compressor_3to2 #(.WIDTH (ROW_WIDTH)) u_level2_1 (
    .a     (level1_carry[1]),
    .b     (level1_sum[2]),
    .c     (level1_carry[2]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  mss_compressor_3to2 #(.WIDTH (ROW_WIDTH)) u_level2_2 (
    .a     (level1_sum[3]),
    .b     (level1_carry[3]),
    .c     (phase_row),
    .sum   (level2_sum[2]),
    .carry (level2_carry[2])
  );

  // Level 3, six rows to four
  mss_compressor_3to2 #(.WIDTH (ROW_WIDTH)) u_level3_0 (
    .a     (level2_sum[0]),
    .b     (level2_carry[0]),
    .c     (level2_sum[1]),
    .sum   (level3_sum[0]),
    .carry (level3_carry[0])
  );

  mss_compressor_3to2 #(.WIDTH (ROW_WIDTH)) u_level3_1 (
    .a     (level2_carry[1]),
    .b     (level2_sum[2]),
    .c     (level2_carry[2]),
    .sum   (level3_sum[1]),
    .carry (level3_carry[1])
  );

  // Level 4, four rows to three
  mss_compressor_3to2 #(.WIDTH (ROW_WIDTH)) u_level4 (
    .a     (level3_sum[0]),
    .b     (level3_carry[0]),
    .c     (level3_sum[1]),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  // Rows registered over the bits that can be nonzero
  always_ff @(posedge clk) begin
    if (trig_decode) begin
      row_sum   <= level4_sum[59:5];
      row_carry <= level4_carry[56:5];
      row_pass  <= level3_carry[1][59:10];
    end
  end

  // ===========================================================================
  // Stage 2, three rows to two and the carry out of the low 12 bits
  // ===========================================================================
  mss_compressor_3to2 #(.WIDTH (ROW_WIDTH)) u_final_rows (
    .a     ({row_sum, 5'd0}),
    .b     ({3'd0, row_carry, 5'd0}),
    .c     ({row_pass, 10'd0}),
    .sum   (final_sum),
    .carry (final_carry)
  );

  // Only the carry into bit 12 is kept, the sum bits below it are the part
  // that the floor discards
  mss_prefix_adder #(
    .WIDTH (12)
  ) u_fraction_carry (
    .a         (final_sum[11:0]),
    .b         (final_carry[11:0]),
    .carry_in  (1'b0),
    .sum       (fraction_sum_unused),
    .carry_out (fraction_carry)
  );

  always_ff @(posedge clk) begin
    if (trig_valid) begin
      position_sum      <= final_sum[59:12];
      position_carry    <= final_carry[59:12];
      position_carry_in <= fraction_carry;
      compress_kind     <= trig_kind;
    end
  end

  // ===========================================================================
  // Stage 3, target index S = ceil(POS) and residual R = -POS[31:0]
  // ===========================================================================
  // S is the whole part of POS + 0xFFFFFFFF. R uses -(x + y + c) = ~x + ~y + 1
  // + !c, so both come from a constant row and one prefix adder each.
  mss_compressor_3to2 #(.WIDTH (48)) u_ceiling_rows (
    .a     (position_sum),
    .b     (position_carry),
    .c     (48'h0000_ffff_ffff),
    .sum   (ceiling_sum),
    .carry (ceiling_carry)
  );

  mss_prefix_adder #(
    .WIDTH (48)
  ) u_ceiling_add (
    .a         (ceiling_sum),
    .b         (ceiling_carry),
    .carry_in  (position_carry_in),
    .sum       (ceiling_total),
    .carry_out ()
  );

  mss_compressor_3to2 #(.WIDTH (32)) u_negate_rows (
    .a     (~position_sum[31:0]),
    .b     (~position_carry[31:0]),
    .c     (32'd1),
    .sum   (negate_sum),
    .carry (negate_carry)
  );

  mss_prefix_adder #(
    .WIDTH (32)
  ) u_negate_add (
    .a         (negate_sum),
    .b         (negate_carry),
    .carry_in  (!position_carry_in),
    .sum       (residual),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (compress_valid) begin
      entry_target   <= ceiling_total[47:32];
      entry_residual <= residual;
      entry_kind     <= compress_kind;
    end
  end

  // ===========================================================================
  // Stage valid bits
  // ===========================================================================
  // A sample-domain reset while a trigger is in flight withdraws its
  // admission, so it is counted as an unaligned drop at the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compress_valid    <= 1'b0;
      compress_admitted <= 1'b0;
      entry_valid       <= 1'b0;
      entry_admitted    <= 1'b0;
    end else begin
      compress_valid    <= trig_valid;
      compress_admitted <= trig_admitted && !smp_reset_active;
      entry_valid       <= compress_valid;
      entry_admitted    <= compress_admitted && !smp_reset_active;
    end
  end

endmodule
