// ============================================================================
// mss_capture_path.sv : capture stream, correction and averaging
// ============================================================================

module mss_capture_path (
  input  logic        scan_en,

  // Vector domain
  input  logic        clk_vec,
  input  logic        rst_vec_n,
  input  logic        rst_smp_vec_n,
  input  logic        rst_link_vec_n,

  // Sample domain
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        rst_vec_smp_n,
  input  logic [15:0] adc_data,
  input  logic        adc_valid,
  output logic [15:0] smp_index,

  // Sample stream to the trigger path
  output logic        smp_reset_active,
  output logic        smp_word_valid,
  output logic [15:0] smp_word_index,

  // Record words from the trigger path
  input  logic        cap_write,
  input  logic [8:0]  cap_addr,
  input  logic        cap_first_pass,

  // Shadow configuration
  input  logic [15:0] cfg_gain,
  input  logic [15:0] cfg_offset,

  // Capture buffer access from the bus bridge
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [8:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata
);

  logic        fifo_write_rst_n;
  logic        word_write;
  logic [32:0] word_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [32:0] fifo_word;
  logic [15:0] word_sample;
  logic        word_adc_valid;
  logic [15:0] corrected;
  logic        p0_select;
  logic [8:0]  p0_addr;
  logic [31:0] p0_wdata;
  // Port 0 only writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] p0_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        p1_select;
  logic [8:0]  p1_addr;
  logic [31:0] p1_rdata;

  // ---------------------------------------------------------------------------
  // Capture FIFO resets
  // ---------------------------------------------------------------------------
  assign fifo_write_rst_n = rst_smp_n && rst_vec_smp_n;

  // ---------------------------------------------------------------------------
  // Sample side
  // ---------------------------------------------------------------------------
  mss_sample_input u_input (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .rst_fifo_n (fifo_write_rst_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .smp_index  (smp_index),
    .word_write (word_write),
    .word_data  (word_data)
  );

  // ---------------------------------------------------------------------------
  // Capture FIFO
  // ---------------------------------------------------------------------------
  // The vector clock is the faster, so the FIFO never fills and a full
  // write half needs no handling. A sample reset only stops the write
  // pointer, so the read half never sees it jump. The read half goes on
  // reading, and the trigger path ignores the words while the synchronized
  // sample reset level is high.
  mss_async_fifo #(
    .WIDTH      (33),
    .ADDR_WIDTH (4),
    .WR_HOLD    (1'b1)
  ) u_fifo (
    .wr_clk        (clk_smp),
    .wr_rst_n      (rst_vec_smp_n),
    .wr_clear      (1'b0),
    .wr_sent_rst_n (rst_vec_smp_n),
    .wr_en         (word_write),
    .wr_data       (word_data),
    .wr_full       (fifo_full),
    .rd_clk        (clk_vec),
    .rd_rst_n      (rst_vec_n),
    .rd_hold_n     (1'b1),
    .rd_en         (smp_word_valid),
    .rd_data       (fifo_word),
    .rd_valid      (smp_word_valid)
  );

  assign smp_word_index = fifo_word[31:16];

  // The sample reset asserts asynchronously, so its level is synchronized
  // before the trigger path uses it as data.
  mss_sync_bit u_smp_reset_sync (
    .clk   (clk_vec),
    .rst_n (rst_vec_n),
    .d     (!rst_smp_vec_n),
    .q     (smp_reset_active)
  );

  // ---------------------------------------------------------------------------
  // Word held for the record cycle
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_vec) begin
    word_sample    <= fifo_word[15:0];
    word_adc_valid <= fifo_word[32];
  end

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------
  mss_correction u_correction (
    .clk          (clk_vec),
    .sample       (word_sample),
    .sample_valid (cap_write && word_adc_valid),
    .gain         (cfg_gain),
    .offset       (cfg_offset),
    .corrected    (corrected)
  );

  // ---------------------------------------------------------------------------
  // Averager and capture buffer
  // ---------------------------------------------------------------------------
  mss_averager u_averager (
    .clk            (clk_vec),
    .rst_n          (rst_vec_n),
    .rst_link_n     (rst_link_vec_n),
    .cap_write      (cap_write),
    .cap_addr       (cap_addr),
    .cap_first_pass (cap_first_pass),
    .corrected      (corrected),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .p0_select      (p0_select),
    .p0_addr        (p0_addr),
    .p0_wdata       (p0_wdata),
    .p1_select      (p1_select),
    .p1_addr        (p1_addr),
    .p1_rdata       (p1_rdata)
  );

  mss_sram_512x32 #(
    .PORT0_READ (1'b0)
  ) u_buffer (
    .clk       (clk_vec),
    .scan_en   (scan_en),
    .p0_select (p0_select),
    .p0_write  (1'b1),
    .p0_addr   (p0_addr),
    .p0_wdata  (p0_wdata),
    .p0_rdata  (p0_rdata),
    .p1_select (p1_select),
    .p1_addr   (p1_addr),
    .p1_rdata  (p1_rdata)
  );

endmodule
