// ============================================================================
// mss_source_path.sv : waveform source from buffer to DAC
// ============================================================================

module mss_source_path (
  input  logic        scan_en,

  // Vector domain
  input  logic        clk_vec,
  input  logic        rst_vec_n,
  input  logic        rst_smp_vec_n,
  input  logic        rst_link_vec_n,
  input  logic        smp_reset_active,
  input  logic        src_start,
  input  logic [15:0] src_start_index,
  output logic        src_idle,
  output logic        src_waiting,
  output logic        src_first_write,
  output logic        src_burst_done,
  input  logic [25:0] cfg_src_start,
  input  logic [16:0] cfg_src_step,
  input  logic [15:0] cfg_src_len,
  output logic        dac_late_flag,
  input  logic        dac_late_clear,

  // Sample domain
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        rst_vec_smp_n,
  input  logic [15:0] smp_index,
  output logic [15:0] dac_data,
  output logic        dac_valid,

  // Waveform buffer access from the bus
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [8:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata
);

  logic        vec_link_rst_n;
  logic        smp_side_rst_n;

  logic        p0_select;
  logic        p0_write;
  logic [8:0]  p0_addr;
  logic [31:0] p0_rdata;
  logic        p1_select;
  logic [8:0]  p1_addr;
  logic [31:0] p1_rdata;

  logic        advance;
  logic [15:0] fraction;
  logic [15:0] left_point;
  logic [15:0] right_point;
  logic [15:0] point;

  logic        fifo_write;
  logic [15:0] fifo_index;
  logic        fifo_full;
  logic        fifo_read;
  logic [31:0] fifo_data;
  logic        fifo_valid;

  // ---------------------------------------------------------------------------
  // Resets of the two FIFO halves
  // ---------------------------------------------------------------------------
  // The vector half takes the sample reset only as the synchronized level, so
  // it and its readers change on one clk_vec edge. Only the pointer sent to
  // the sample domain and the clear toggle take the reset copy at once. The
  // read pointer takes only the vector reset's copy, because a sample reset
  // must hold it until the vector half has cleared.
  assign vec_link_rst_n = rst_vec_n && rst_smp_vec_n;
  assign smp_side_rst_n = rst_smp_n && rst_vec_smp_n;

  // ---------------------------------------------------------------------------
  // Addressing and burst control
  // ---------------------------------------------------------------------------
  // A sample reset aborts the burst on the synchronized level, in the same
  // cycle as the trigger path flushes its queue and the FIFO write half is
  // cleared.
  mss_source_address u_address (
    .clk             (clk_vec),
    .rst_n           (rst_vec_n),
    .rst_link_n      (rst_link_vec_n),
    .abort           (smp_reset_active),
    .src_start       (src_start),
    .src_start_index (src_start_index),
    .cfg_src_start   (cfg_src_start),
    .cfg_src_step    (cfg_src_step),
    .cfg_src_len     (cfg_src_len),
    .src_idle        (src_idle),
    .src_waiting     (src_waiting),
    .src_first_write (src_first_write),
    .src_burst_done  (src_burst_done),
    .bus_req         (bus_req),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_ack         (bus_ack),
    .p0_select       (p0_select),
    .p0_write        (p0_write),
    .p0_addr         (p0_addr),
    .p0_rdata_upper  (p0_rdata[31:16]),
    .p1_select       (p1_select),
    .p1_addr         (p1_addr),
    .p1_rdata        (p1_rdata),
    .advance         (advance),
    .fraction        (fraction),
    .left_point      (left_point),
    .right_point     (right_point),
    .fifo_write      (fifo_write),
    .fifo_index      (fifo_index),
    .fifo_full       (fifo_full)
  );

  assign bus_rdata = p0_rdata;

  // ---------------------------------------------------------------------------
  // Waveform buffer
  // ---------------------------------------------------------------------------
  mss_sram_512x32 u_wave_buffer (
    .clk       (clk_vec),
    .scan_en   (scan_en),
    .p0_select (p0_select),
    .p0_write  (p0_write),
    .p0_addr   (p0_addr),
    .p0_wdata  (bus_wdata),
    .p0_rdata  (p0_rdata),
    .p1_select (p1_select),
    .p1_addr   (p1_addr),
    .p1_rdata  (p1_rdata)
  );

  // ---------------------------------------------------------------------------
  // Interpolation
  // ---------------------------------------------------------------------------
  mss_interpolator u_interpolator (
    .clk         (clk_vec),
    .enable      (advance),
    .fraction    (fraction),
    .left_point  (left_point),
    .right_point (right_point),
    .point       (point)
  );

  // ---------------------------------------------------------------------------
  // Source FIFO
  // ---------------------------------------------------------------------------
  mss_async_fifo #(
    .WIDTH        (32),
    .ADDR_WIDTH   (4),
    .RD_HANDSHAKE (1'b1)
  ) u_fifo (
    .wr_clk        (clk_vec),
    .wr_rst_n      (rst_vec_n),
    .wr_clear      (smp_reset_active),
    .wr_sent_rst_n (vec_link_rst_n),
    .wr_en         (fifo_write),
    .wr_data       ({fifo_index, point}),
    .wr_full       (fifo_full),
    .rd_clk        (clk_smp),
    .rd_rst_n      (rst_vec_smp_n),
    .rd_hold_n     (rst_smp_n),
    .rd_en         (fifo_read),
    .rd_data       (fifo_data),
    .rd_valid      (fifo_valid)
  );

  // ---------------------------------------------------------------------------
  // DAC side
  // ---------------------------------------------------------------------------
  mss_dac_side u_dac (
    .clk_smp        (clk_smp),
    .rst_smp_n      (smp_side_rst_n),
    .smp_index      (smp_index),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_read      (fifo_read),
    .dac_data       (dac_data),
    .dac_valid      (dac_valid),
    .clk_vec        (clk_vec),
    .rst_vec_n      (rst_vec_n),
    .rst_link_n     (vec_link_rst_n),
    .dac_late_flag  (dac_late_flag),
    .dac_late_clear (dac_late_clear)
  );

endmodule
