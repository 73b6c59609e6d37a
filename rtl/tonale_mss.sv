// ============================================================================
// tonale_mss.sv : Tonale-MSS digitizer and source synchronizer top
// ============================================================================

module tonale_mss #(
  parameter int CHANNELS = 5
) (
  // Vector bus, west
  input  logic                     clk_vec,
  input  logic                     rst_vec_n,
  input  logic                     vec_valid,
  input  logic [16*CHANNELS-1:0]   vec_event,
  output logic [CHANNELS-1:0]      vec_busy,
  output logic [CHANNELS-1:0]      vec_done,

  // Converter interface, east
  input  logic                     clk_smp,
  input  logic                     rst_smp_n,
  input  logic [16*CHANNELS-1:0]   cnv_adc_data,
  input  logic [CHANNELS-1:0]      cnv_adc_valid,
  output logic [16*CHANNELS-1:0]   cnv_dac_data,
  output logic [CHANNELS-1:0]      cnv_dac_valid,

  // AHB-Lite subordinate, north
  input  logic                     clk_ahb,
  input  logic                     rst_ahb_n,
  input  logic                     ahb_hsel,
  input  logic [15:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]               ahb_hburst,
  input  logic [3:0]               ahb_hprot,
  input  logic                     ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,

  // Test, south
  input  logic                     scan_mode,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]              scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic                      input_rst_vec_n;
  logic [CHANNELS-1:0]       channel_rst_vec_n;
  logic [CHANNELS-1:0]       channel_rst_smp_vec_n;
  logic [CHANNELS-1:0]       channel_rst_link_vec_n;
  logic [CHANNELS-1:0]       channel_rst_smp_n;
  logic [CHANNELS-1:0]       channel_rst_vec_smp_n;
  logic                      rst_vec_ahb_n;
  logic                      rst_link_ahb_n;

  mss_reset_tree #(
    .CHANNELS (CHANNELS)
  ) u_reset (
    .scan_mode              (scan_mode),
    .clk_vec                (clk_vec),
    .clk_smp                (clk_smp),
    .clk_ahb                (clk_ahb),
    .rst_vec_n              (rst_vec_n),
    .rst_smp_n              (rst_smp_n),
    .rst_ahb_n              (rst_ahb_n),
    .input_rst_vec_n        (input_rst_vec_n),
    .channel_rst_vec_n      (channel_rst_vec_n),
    .channel_rst_smp_vec_n  (channel_rst_smp_vec_n),
    .channel_rst_link_vec_n (channel_rst_link_vec_n),
    .channel_rst_smp_n      (channel_rst_smp_n),
    .channel_rst_vec_smp_n  (channel_rst_vec_smp_n),
    .rst_vec_ahb_n          (rst_vec_ahb_n),
    .rst_link_ahb_n         (rst_link_ahb_n)
  );

  // ---------------------------------------------------------------------------
  // Vector bus
  // ---------------------------------------------------------------------------
  logic [CHANNELS-1:0]       ev_valid;
  logic [CHANNELS-1:0][3:0]  ev_opcode;
  logic [CHANNELS-1:0][11:0] ev_offset;
  logic [CHANNELS-1:0][3:0]  trig_pending;
  logic [CHANNELS-1:0]       ready;
  logic [CHANNELS-1:0]       done;

  mss_vec_input #(
    .CHANNELS (CHANNELS)
  ) u_vec_input (
    .clk_vec           (clk_vec),
    .input_rst_vec_n   (input_rst_vec_n),
    .channel_rst_vec_n (channel_rst_vec_n),
    .vec_valid         (vec_valid),
    .vec_event         (vec_event),
    .vec_busy          (vec_busy),
    .vec_done          (vec_done),
    .ev_valid          (ev_valid),
    .ev_opcode         (ev_opcode),
    .ev_offset         (ev_offset),
    .trig_pending      (trig_pending),
    .ready             (ready),
    .done              (done)
  );

  // ---------------------------------------------------------------------------
  // AHB-Lite decoder
  // ---------------------------------------------------------------------------
  logic [CHANNELS-1:0]       dp_select;
  logic                      dp_write;
  logic [12:0]               dp_addr;
  logic [CHANNELS-1:0][31:0] resp_rdata;
  logic [CHANNELS-1:0]       resp_wait;
  logic [CHANNELS-1:0]       resp_error;

  mss_ahb_decoder #(
    .CHANNELS (CHANNELS)
  ) u_ahb_decoder (
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .dp_select     (dp_select),
    .dp_write      (dp_write),
    .dp_addr       (dp_addr),
    .resp_rdata    (resp_rdata),
    .resp_wait     (resp_wait),
    .resp_error    (resp_error),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    mss_channel u_channel (
      .scan_en        (scan_en),
      .clk_vec        (clk_vec),
      .rst_vec_n      (channel_rst_vec_n[c]),
      .rst_smp_vec_n  (channel_rst_smp_vec_n[c]),
      .rst_link_vec_n (channel_rst_link_vec_n[c]),
      .ev_valid       (ev_valid[c]),
      .ev_opcode      (ev_opcode[c]),
      .ev_offset      (ev_offset[c]),
      .trig_pending   (trig_pending[c]),
      .ready          (ready[c]),
      .done           (done[c]),
      .clk_smp        (clk_smp),
      .rst_smp_n      (channel_rst_smp_n[c]),
      .rst_vec_smp_n  (channel_rst_vec_smp_n[c]),
      .adc_data       (cnv_adc_data[16*c +: 16]),
      .adc_valid      (cnv_adc_valid[c]),
      .dac_data       (cnv_dac_data[16*c +: 16]),
      .dac_valid      (cnv_dac_valid[c]),
      .clk_ahb        (clk_ahb),
      .rst_ahb_n      (rst_ahb_n),
      .rst_vec_ahb_n  (rst_vec_ahb_n),
      .rst_link_ahb_n (rst_link_ahb_n),
      .dp_select      (dp_select[c]),
      .dp_write       (dp_write),
      .dp_addr        (dp_addr),
      .ahb_hready     (ahb_hready),
      .ahb_hwdata     (ahb_hwdata),
      .resp_rdata     (resp_rdata[c]),
      .resp_wait      (resp_wait[c]),
      .resp_error     (resp_error[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------
  // Scan insertion connects the chains to scan_in and rewires scan_out.
  assign scan_out = '0;

  channels_in_range : assert property (@(posedge clk_vec) (CHANNELS >= 4) && (CHANNELS <= 7));

endmodule
