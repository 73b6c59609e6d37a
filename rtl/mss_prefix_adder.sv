// ============================================================================
// mss_prefix_adder.sv : Kogge-Stone parallel-prefix adder
// ============================================================================

module mss_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_level  [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // ---------------------------------------------------------------------------
  // Bit generate and propagate
  // ---------------------------------------------------------------------------
  // The carry input is folded into bit 0, so every group generate below
  // already includes it.
  assign half_sum = a ^ b;

  always_comb begin
    generate_level[0]     = a & b;
    generate_level[0][0]  = (a[0] & b[0]) | (half_sum[0] & carry_in);
    propagate_level[0]    = half_sum;
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << (level - 1))) begin
          generate_level[level][i]  = generate_level[level-1][i]
                                    | (propagate_level[level-1][i] & generate_level[level-1][i-(1<<(level-1))]);
          propagate_level[level][i] = propagate_level[level-1][i] & propagate_level[level-1][i-(1<<(level-1))];
        end else begin
          generate_level[level][i]  = generate_level[level-1][i];
          propagate_level[level][i] = propagate_level[level-1][i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sum
  // ---------------------------------------------------------------------------
  assign carry     = {generate_level[LEVELS][WIDTH-2:0], carry_in};
  assign sum       = half_sum ^ carry;
  assign carry_out = generate_level[LEVELS][WIDTH-1];

endmodule
