// ============================================================================
// mss_dac_side.sv : DAC playout by sample index and late flag
// ============================================================================

module mss_dac_side (
  // Sample domain
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [15:0] smp_index,
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_read,
  output logic [15:0] dac_data,
  output logic        dac_valid,

  // Vector domain
  input  logic        clk_vec,
  input  logic        rst_vec_n,
  input  logic        rst_link_n,
  output logic        dac_late_flag,
  input  logic        dac_late_clear
);

  logic [15:0] head_index;
  logic [15:0] head_point;
  // Only the sign of the distance is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] head_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_due;
  logic        head_passed;
  logic        play;
  logic        drop;
  logic        late;
  logic        clear_toggle;
  logic        clear_toggle_synced;
  logic        clear_toggle_seen;
  logic        clear_event;

  // ---------------------------------------------------------------------------
  // Head word against the sample index
  // ---------------------------------------------------------------------------
  assign head_index = fifo_data[31:16];
  assign head_point = fifo_data[15:0];

  mss_prefix_adder #(
    .WIDTH (16)
  ) u_distance (
    .a         (head_index),
    .b         (~smp_index),
    .carry_in  (1'b1),
    .sum       (head_distance),
    /* verilator lint_off PINCONNECTEMPTY */
    .carry_out ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign head_due    = (head_index == smp_index);
  assign head_passed = head_distance[15];

  assign play      = fifo_valid && head_due;
  assign drop      = fifo_valid && head_passed;
  assign fifo_read = play || drop;

  // ---------------------------------------------------------------------------
  // DAC output register
  // ---------------------------------------------------------------------------
  // Reset to the idle code, which the port must show while the FIFO is in reset
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      dac_valid <= 1'b0;
      dac_data  <= '0;
    end else begin
      dac_valid <= play;
      dac_data  <= play ? head_point : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Late flag
  // ---------------------------------------------------------------------------
  // The clear toggle is reset with the sample half that follows it, and only
  // that half reads it.
  always_ff @(posedge clk_vec or negedge rst_link_n) begin
    if (!rst_link_n) begin
      clear_toggle <= 1'b0;
    end else if (dac_late_clear) begin
      clear_toggle <= !clear_toggle;
    end
  end

  mss_sync_bit u_clear_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (clear_toggle),
    .q     (clear_toggle_synced)
  );

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      clear_toggle_seen <= 1'b0;
    end else begin
      clear_toggle_seen <= clear_toggle_synced;
    end
  end

  assign clear_event = clear_toggle_synced ^ clear_toggle_seen;

  // A drop in the cycle of a clear wins, so no late word goes unreported
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      late <= 1'b0;
    end else if (drop) begin
      late <= 1'b1;
    end else if (clear_event) begin
      late <= 1'b0;
    end
  end

  mss_sync_bit u_late_sync (
    .clk   (clk_vec),
    .rst_n (rst_vec_n),
    .d     (late),
    .q     (dac_late_flag)
  );

endmodule
