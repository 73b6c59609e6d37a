// ============================================================================
// mss_reset_tree.sv : reset synchronizers and per-channel distribution
// ============================================================================

module mss_reset_tree #(
  parameter int CHANNELS = 6
) (
  input  logic                scan_mode,
  input  logic                clk_vec,
  input  logic                clk_smp,
  input  logic                clk_ahb,
  input  logic                rst_vec_n,
  input  logic                rst_smp_n,
  input  logic                rst_ahb_n,

  // Vector domain
  output logic                input_rst_vec_n,
  output logic [CHANNELS-1:0] channel_rst_vec_n,
  output logic [CHANNELS-1:0] channel_rst_smp_vec_n,
  output logic [CHANNELS-1:0] channel_rst_link_vec_n,

  // Sample domain
  output logic [CHANNELS-1:0] channel_rst_smp_n,
  output logic [CHANNELS-1:0] channel_rst_vec_smp_n,

  // Fabric domain
  output logic                rst_vec_ahb_n,
  output logic                rst_link_ahb_n
);

  logic                rst_link_n;
  logic                sync_vec_n;
  logic                sync_smp_vec_n;
  logic                sync_link_vec_n;
  logic                sync_smp_n;
  logic                sync_vec_smp_n;

  logic                input_stage_n;
  logic [CHANNELS-1:0] vec_stage_n;
  logic [CHANNELS-1:0] smp_vec_stage_n;
  logic [CHANNELS-1:0] link_vec_stage_n;
  logic [CHANNELS-1:0] smp_stage_n;
  logic [CHANNELS-1:0] vec_smp_stage_n;

  // The bus handshakes are cleared only while both rst_vec_n and rst_ahb_n
  // are low, so both halves of each handshake are cleared together and a
  // reset of one domain alone leaves the handshake running.
  assign rst_link_n = rst_vec_n || rst_ahb_n;

  // ---------------------------------------------------------------------------
  // Synchronizers, one per source and destination domain
  // ---------------------------------------------------------------------------
  mss_reset_sync u_sync_vec (
    .clk       (clk_vec),
    .rst_in_n  (rst_vec_n),
    .scan_mode (scan_mode),
    .rst_out_n (sync_vec_n)
  );

  mss_reset_sync u_sync_smp_vec (
    .clk       (clk_vec),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (sync_smp_vec_n)
  );

  mss_reset_sync u_sync_link_vec (
    .clk       (clk_vec),
    .rst_in_n  (rst_link_n),
    .scan_mode (scan_mode),
    .rst_out_n (sync_link_vec_n)
  );

  mss_reset_sync u_sync_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (sync_smp_n)
  );

  mss_reset_sync u_sync_vec_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_vec_n),
    .scan_mode (scan_mode),
    .rst_out_n (sync_vec_smp_n)
  );

  // The fabric domain runs at 50 MHz, so its copy of the vector reset needs
  // no distribution stage and is seen two clk_ahb edges after the release.
  mss_reset_sync u_sync_vec_ahb (
    .clk       (clk_ahb),
    .rst_in_n  (rst_vec_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_vec_ahb_n)
  );

  mss_reset_sync u_sync_link_ahb (
    .clk       (clk_ahb),
    .rst_in_n  (rst_link_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_link_ahb_n)
  );

  // ---------------------------------------------------------------------------
  // Distribution registers
  // ---------------------------------------------------------------------------
  // One register per channel and domain, placed at the channel, so every
  // channel leaves reset on the same edge. Synthesis must keep each copy even
  // though they are equal.
  always_ff @(posedge clk_vec or negedge sync_vec_n) begin
    if (!sync_vec_n) begin
      input_stage_n <= 1'b0;
    end else begin
      input_stage_n <= 1'b1;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    always_ff @(posedge clk_vec or negedge sync_vec_n) begin
      if (!sync_vec_n) begin
        vec_stage_n[c] <= 1'b0;
      end else begin
        vec_stage_n[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk_vec or negedge sync_smp_vec_n) begin
      if (!sync_smp_vec_n) begin
        smp_vec_stage_n[c] <= 1'b0;
      end else begin
        smp_vec_stage_n[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk_vec or negedge sync_link_vec_n) begin
      if (!sync_link_vec_n) begin
        link_vec_stage_n[c] <= 1'b0;
      end else begin
        link_vec_stage_n[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk_smp or negedge sync_smp_n) begin
      if (!sync_smp_n) begin
        smp_stage_n[c] <= 1'b0;
      end else begin
        smp_stage_n[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk_smp or negedge sync_vec_smp_n) begin
      if (!sync_vec_smp_n) begin
        vec_smp_stage_n[c] <= 1'b0;
      end else begin
        vec_smp_stage_n[c] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scan bypass
  // ---------------------------------------------------------------------------
  assign input_rst_vec_n        = scan_mode ? rst_vec_n : input_stage_n;
  assign channel_rst_vec_n      = scan_mode ? {CHANNELS{rst_vec_n}} : vec_stage_n;
  assign channel_rst_smp_vec_n  = scan_mode ? {CHANNELS{rst_smp_n}} : smp_vec_stage_n;
  assign channel_rst_link_vec_n = scan_mode ? {CHANNELS{rst_link_n}} : link_vec_stage_n;
  assign channel_rst_smp_n      = scan_mode ? {CHANNELS{rst_smp_n}} : smp_stage_n;
  assign channel_rst_vec_smp_n  = scan_mode ? {CHANNELS{rst_vec_n}} : vec_smp_stage_n;

endmodule
