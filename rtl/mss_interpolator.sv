// ============================================================================
// mss_interpolator.sv : two-stage linear interpolation between waveform points
// ============================================================================

module mss_interpolator (
  input  logic        clk,
  input  logic        enable,
  input  logic [15:0] fraction,
  input  logic [15:0] left_point,
  input  logic [15:0] right_point,
  output logic [15:0] point
);

  // Sign extension of the eight Booth rows, folded into one constant that is
  // added to the base row: -(2^17 + 2^19 + ... + 2^31) modulo 2^32, bits 31:16.
  localparam logic [15:0] SIGN_CONSTANT = 16'h5556;

  logic [16:0] difference;
  logic [15:0] base_point;
  logic [15:0] base_row;
  logic [15:0] negation_field;
  logic [31:0] rows        [9];
  logic [31:0] level_one   [6];
  logic [31:0] reduced     [6];
  logic [31:0] level_two   [4];
  logic [31:0] level_three [2];
  logic [31:0] level_four  [2];
  // The low half only carries into the point
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Bits that can be nonzero in each row
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] row_live(input int row);
    if (row < 8) begin
      return 32'h0003_ffff << (2 * row);
    end
    return 32'hffff_5555;
  endfunction

  function automatic logic [31:0] reduced_live(input int row);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    first  = row_live(3 * (row / 2));
    second = row_live(3 * (row / 2) + 1);
    third  = row_live(3 * (row / 2) + 2);
    if (row % 2 == 0) begin
      return first | second | third;
    end
    return ((first & second) | (third & (first | second))) << 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Point difference
  // ---------------------------------------------------------------------------
  mss_prefix_adder #(
    .WIDTH (17)
  ) u_difference (
    .a         ({right_point[15], right_point}),
    .b         (~{left_point[15], left_point}),
    .carry_in  (1'b1),
    .sum       (difference),
    /* verilator lint_off PINCONNECTEMPTY */
    .carry_out ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ---------------------------------------------------------------------------
  // Booth rows of fraction times difference
  // ---------------------------------------------------------------------------
  for (genvar digit = 0; digit < 8; digit++) begin : g_booth_row
    logic        below;
    logic        one;
    logic        two;
    logic        negative;
    logic [17:0] magnitude;
    logic [17:0] selected;

    if (digit == 0) begin : g_lowest
      assign below = 1'b0;
    end else begin : g_upper
      assign below = fraction[2*digit-1];
    end

    assign one      = fraction[2*digit] ^ below;
    assign two      = (fraction[2*digit+1] & ~fraction[2*digit] & ~below)
                    | (~fraction[2*digit+1] & fraction[2*digit] & below);
    assign negative = fraction[2*digit+1] & ~(fraction[2*digit] & below);

    assign magnitude = ({18{one}} & {difference[16], difference})
                     | ({18{two}} & {difference, 1'b0});
    assign selected  = magnitude ^ {18{negative}};

    assign rows[digit] = {14'b0, ~selected[17], selected[16:0]} << (2 * digit);

    assign negation_field[2*digit]   = negative;
    assign negation_field[2*digit+1] = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Base row
  // ---------------------------------------------------------------------------
  // The top Booth digit is fraction[15] alone, and p0 + fraction[15] * (p1 - p0)
  // is just one of the two points, so that digit costs no row of its own.
  assign base_point = fraction[15] ? right_point : left_point;

  mss_prefix_adder #(
    .WIDTH (16)
  ) u_base_row (
    .a         (base_point),
    .b         (SIGN_CONSTANT),
    .carry_in  (1'b0),
    .sum       (base_row),
    /* verilator lint_off PINCONNECTEMPTY */
    .carry_out ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign rows[8] = {base_row, negation_field};

  // ---------------------------------------------------------------------------
  // First compression level and stage register
  // ---------------------------------------------------------------------------
  for (genvar group = 0; group < 3; group++) begin : g_level_one
    mss_compressor_3to2 #(
      .WIDTH (32)
    ) u_compressor (
      .a     (rows[3*group]),
      .b     (rows[3*group+1]),
      .c     (rows[3*group+2]),
      .sum   (level_one[2*group]),
      .carry (level_one[2*group+1])
    );
  end

  // Only bits that can be nonzero get a register
  for (genvar row = 0; row < 6; row++) begin : g_reduced
    localparam logic [31:0] LIVE = reduced_live(row);

    for (genvar column = 0; column < 32; column++) begin : g_column
      if (LIVE[column]) begin : g_register
        logic held;

        always_ff @(posedge clk) begin
          if (enable) begin
            held <= level_one[row][column];
          end
        end

        assign reduced[row][column] = held;
      end else begin : g_zero
        assign reduced[row][column] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Remaining compression
  // ---------------------------------------------------------------------------
  mss_compressor_3to2 #(
    .WIDTH (32)
  ) u_level_two_low (
    .a     (reduced[0]),
    .b     (reduced[1]),
    .c     (reduced[2]),
    .sum   (level_two[0]),
    .carry (level_two[1])
  );

  mss_compressor_3to2 #(
    .WIDTH (32)
  ) u_level_two_high (
    .a     (reduced[3]),
    .b     (reduced[4]),
    .c     (reduced[5]),
    .sum   (level_two[2]),
    .carry (level_two[3])
  );

  mss_compressor_3to2 #(
    .WIDTH (32)
  ) u_level_three (
    .a     (level_two[0]),
    .b     (level_two[1]),
    .c     (level_two[2]),
    .sum   (level_three[0]),
    .carry (level_three[1])
  );

  mss_compressor_3to2 #(
    .WIDTH (32)
  ) u_level_four (
    .a     (level_three[0]),
    .b     (level_three[1]),
    .c     (level_two[3]),
    .sum   (level_four[0]),
    .carry (level_four[1])
  );

  // ---------------------------------------------------------------------------
  // Final add and result register
  // ---------------------------------------------------------------------------
  mss_prefix_adder #(
    .WIDTH (32)
  ) u_final (
    .a         (level_four[0]),
    .b         (level_four[1]),
    .carry_in  (1'b0),
    .sum       (total),
    /* verilator lint_off PINCONNECTEMPTY */
    .carry_out ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      point <= total[31:16];
    end
  end

endmodule
