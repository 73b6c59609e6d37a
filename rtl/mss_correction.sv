// ============================================================================
// mss_correction.sv : capture gain, offset and saturation
// ============================================================================

module mss_correction (
  input  logic        clk,
  input  logic [15:0] sample,
  input  logic        sample_valid,
  input  logic [15:0] gain,
  input  logic [15:0] offset,
  output logic [15:0] corrected
);

  localparam int WIDTH = 33;

  logic [16:0]      sample_padded;
  logic [7:0]       digit_one;
  logic [7:0]       digit_two;
  logic [7:0]       digit_negative;
  logic [16:0]      magnitude [8];
  logic [WIDTH-1:0] product_rows [9];
  // Constant low bits of the last carry row are left unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] tree_rows [14];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:4] product_sum;
  logic [WIDTH-1:6] product_carry;
  logic             product_carry_four;
  logic             product_valid;
  logic [15:0]      product_offset;
  logic [WIDTH-1:0] offset_row;
  logic [WIDTH-1:0] offset_sum;
  logic [WIDTH-1:0] offset_carry;
  // Bits below 2^14 only carry into the kept part
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] total;
  logic             total_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0]      scaled;
  logic             scaled_valid;
  logic             overflow;

  // ---------------------------------------------------------------------------
  // Booth digits of the sample
  // ---------------------------------------------------------------------------
  assign sample_padded = {sample, 1'b0};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      digit_negative[j] = sample_padded[2*j+2];
      digit_one[j]      = sample_padded[2*j+1] ^ sample_padded[2*j];
      digit_two[j]      = (sample_padded[2*j+2] ^ sample_padded[2*j+1]) & !digit_one[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Partial product rows
  // ---------------------------------------------------------------------------
  // Each row is gain times its digit, inverted for a negative digit. The
  // missing +1 of a negative row sits in the free bit below the next row
  // (row 8 holds the last one). Sign extension is folded into constant
  // ones: row 0 ends in ~s s s, the other rows in 1 ~s.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      magnitude[j]       = ({1'b0, gain} & {17{digit_one[j]}}) | ({gain, 1'b0} & {17{digit_two[j]}});
      product_rows[j]    = '0;
      product_rows[j][2*j +: 17] = magnitude[j] ^ {17{digit_negative[j]}};
    end

    product_rows[0][17] = digit_negative[0];
    product_rows[0][18] = digit_negative[0];
    product_rows[0][19] = !digit_negative[0];

    for (int j = 1; j < 8; j++) begin
      product_rows[j][2*j-2]  = digit_negative[j-1];
      product_rows[j][2*j+17] = !digit_negative[j];
      product_rows[j][2*j+18] = 1'b1;
    end

    product_rows[8]     = '0;
    product_rows[8][14] = digit_negative[7];
  end

  // ---------------------------------------------------------------------------
  // Carry-save tree, nine rows to two in four levels
  // ---------------------------------------------------------------------------
  for (genvar group = 0; group < 3; group++) begin : g_level_one
    mss_compressor_3to2 #(.WIDTH(WIDTH)) u_compress (
      .a     (product_rows[3*group]),
      .b     (product_rows[3*group+1]),
      .c     (product_rows[3*group+2]),
      .sum   (tree_rows[2*group]),
      .carry (tree_rows[2*group+1])
    );
  end

  for (genvar group = 0; group < 2; group++) begin : g_level_two
    mss_compressor_3to2 #(.WIDTH(WIDTH)) u_compress (
      .a     (tree_rows[3*group]),
      .b     (tree_rows[3*group+1]),
      .c     (tree_rows[3*group+2]),
      .sum   (tree_rows[6+2*group]),
      .carry (tree_rows[7+2*group])
    );
  end

  mss_compressor_3to2 #(.WIDTH(WIDTH)) u_level_three (
    .a     (tree_rows[6]),
    .b     (tree_rows[7]),
    .c     (tree_rows[8]),
    .sum   (tree_rows[10]),
    .carry (tree_rows[11])
  );

  mss_compressor_3to2 #(.WIDTH(WIDTH)) u_level_four (
    .a     (tree_rows[10]),
    .b     (tree_rows[11]),
    .c     (tree_rows[9]),
    .sum   (tree_rows[12]),
    .carry (tree_rows[13])
  );

  // Bits 0 to 3 and 5 of the last carry row are always zero in this tree,
  // so they get no register. Sum bits 0 to 3 then stand alone in their
  // columns and never reach the shifted result. The offset travels with the product, so a
  // word never mixes an old gain with a new offset.
  always_ff @(posedge clk) begin
    product_sum        <= tree_rows[12][WIDTH-1:4];
    product_carry      <= tree_rows[13][WIDTH-1:6];
    product_carry_four <= tree_rows[13][4];
    product_valid      <= sample_valid;
    product_offset     <= offset;
  end

  // ---------------------------------------------------------------------------
  // Offset row and final add
  // ---------------------------------------------------------------------------
  assign offset_row = {{3{product_offset[15]}}, product_offset, 14'd0};

  mss_compressor_3to2 #(.WIDTH(WIDTH)) u_offset (
    .a     ({product_sum, 4'd0}),
    .b     ({product_carry, 1'b0, product_carry_four, 4'd0}),
    .c     (offset_row),
    .sum   (offset_sum),
    .carry (offset_carry)
  );

  mss_prefix_adder #(.WIDTH(WIDTH)) u_adder (
    .a         (offset_sum),
    .b         (offset_carry),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out (total_carry)
  );

  always_ff @(posedge clk) begin
    scaled       <= total[WIDTH-1:14];
    scaled_valid <= product_valid;
  end

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------
  assign overflow = (scaled[18] ^ scaled[17]) | (scaled[17] ^ scaled[16]) | (scaled[16] ^ scaled[15]);

  always_comb begin
    if (!scaled_valid) begin
      corrected = '0;
    end else if (overflow) begin
      corrected = {scaled[18], {15{!scaled[18]}}};
    end else begin
      corrected = scaled[15:0];
    end
  end

endmodule
