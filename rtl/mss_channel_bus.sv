// ============================================================================
// mss_channel_bus.sv : channel registers, shadow copy and bus bridge
// ============================================================================

module mss_channel_bus (
  // Fabric domain, decoded data phase
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        rst_vec_ahb_n,
  input  logic        rst_link_ahb_n,
  input  logic        dp_select,
  input  logic        dp_write,
  input  logic [12:0] dp_addr,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] resp_rdata,
  output logic        resp_wait,
  output logic        resp_error,

  // Vector domain
  input  logic        clk_vec,
  input  logic        rst_vec_n,
  input  logic        rst_link_vec_n,

  // Shadow configuration
  output logic        cfg_loaded,
  output logic [47:0] cfg_ratio,
  output logic [15:0] cfg_lead,
  output logic [15:0] cfg_gain,
  output logic [15:0] cfg_offset,
  output logic [8:0]  cfg_cap_len,
  output logic [25:0] cfg_src_start,
  output logic [16:0] cfg_src_step,
  output logic [15:0] cfg_src_len,

  // Buffer access
  output logic        cap_bus_req,
  output logic        cap_bus_write,
  output logic [8:0]  cap_bus_addr,
  output logic [31:0] cap_bus_wdata,
  input  logic        cap_bus_ack,
  input  logic [31:0] cap_bus_rdata,
  output logic        wave_bus_req,
  output logic        wave_bus_write,
  output logic [8:0]  wave_bus_addr,
  output logic [31:0] wave_bus_wdata,
  input  logic        wave_bus_ack,
  input  logic [31:0] wave_bus_rdata,

  // Channel state and events
  input  logic        aligned,
  input  logic        align_valid,
  input  logic [15:0] align_index,
  input  logic [3:0]  queue_count,
  input  logic        cap_active,
  input  logic        src_idle,
  input  logic        cap_record_done,
  input  logic        src_burst_done,
  input  logic        fire,
  input  logic [1:0]  fire_kind,
  input  logic [15:0] fire_index,
  input  logic [31:0] fire_residual,
  input  logic        fire_late,
  input  logic [3:0]  drop_count_inc,
  input  logic        drop_queue_full,
  input  logic        drop_unaligned,
  input  logic        align_reject,
  input  logic        smp_reset_seen,
  input  logic        dac_late_flag,
  output logic        dac_late_clear
);

  logic        config_written;
  logic [31:0] config_rdata;
  logic [47:0] config_ratio;
  logic [15:0] config_lead;
  logic [15:0] config_gain;
  logic [15:0] config_offset;
  logic [8:0]  config_cap_len;
  logic [25:0] config_src_start;
  logic [16:0] config_src_step;
  logic [15:0] config_src_len;

  logic [31:0] bridge_rdata;
  logic        status_access;
  logic        status_write;
  logic [2:0]  status_addr;
  logic [31:0] status_wdata;
  logic [31:0] status_rdata;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  mss_config_regs u_config (
    .clk_ahb          (clk_ahb),
    .rst_ahb_n        (rst_ahb_n),
    .dp_select        (dp_select),
    .dp_write         (dp_write),
    .dp_addr          (dp_addr),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .config_rdata     (config_rdata),
    .config_written   (config_written),
    .config_ratio     (config_ratio),
    .config_lead      (config_lead),
    .config_gain      (config_gain),
    .config_offset    (config_offset),
    .config_cap_len   (config_cap_len),
    .config_src_start (config_src_start),
    .config_src_step  (config_src_step),
    .config_src_len   (config_src_len)
  );

  // ---------------------------------------------------------------------------
  // Shadow copy
  // ---------------------------------------------------------------------------
  mss_shadow_sync u_shadow (
    .clk_ahb          (clk_ahb),
    .rst_ahb_n        (rst_ahb_n),
    .rst_vec_ahb_n    (rst_vec_ahb_n),
    .rst_link_ahb_n   (rst_link_ahb_n),
    .config_written   (config_written),
    .config_ratio     (config_ratio),
    .config_lead      (config_lead),
    .config_gain      (config_gain),
    .config_offset    (config_offset),
    .config_cap_len   (config_cap_len),
    .config_src_start (config_src_start),
    .config_src_step  (config_src_step),
    .config_src_len   (config_src_len),
    .clk_vec          (clk_vec),
    .rst_vec_n        (rst_vec_n),
    .rst_link_vec_n   (rst_link_vec_n),
    .cfg_loaded       (cfg_loaded),
    .cfg_ratio        (cfg_ratio),
    .cfg_lead         (cfg_lead),
    .cfg_gain         (cfg_gain),
    .cfg_offset       (cfg_offset),
    .cfg_cap_len      (cfg_cap_len),
    .cfg_src_start    (cfg_src_start),
    .cfg_src_step     (cfg_src_step),
    .cfg_src_len      (cfg_src_len)
  );

  // ---------------------------------------------------------------------------
  // Bridge for status and buffers
  // ---------------------------------------------------------------------------
  mss_bus_bridge u_bridge (
    .clk_ahb          (clk_ahb),
    .rst_ahb_n        (rst_ahb_n),
    .rst_link_ahb_n   (rst_link_ahb_n),
    .dp_select        (dp_select),
    .dp_write         (dp_write),
    .dp_addr          (dp_addr),
    .ahb_hwdata       (ahb_hwdata),
    .bridge_rdata     (bridge_rdata),
    .resp_wait        (resp_wait),
    .resp_error       (resp_error),
    .clk_vec          (clk_vec),
    .rst_vec_n        (rst_vec_n),
    .rst_link_vec_n   (rst_link_vec_n),
    .status_access    (status_access),
    .status_write     (status_write),
    .status_addr      (status_addr),
    .status_wdata     (status_wdata),
    .status_rdata     (status_rdata),
    .cap_bus_req      (cap_bus_req),
    .cap_bus_write    (cap_bus_write),
    .cap_bus_addr     (cap_bus_addr),
    .cap_bus_wdata    (cap_bus_wdata),
    .cap_bus_ack      (cap_bus_ack),
    .cap_bus_rdata    (cap_bus_rdata),
    .wave_bus_req     (wave_bus_req),
    .wave_bus_write   (wave_bus_write),
    .wave_bus_addr    (wave_bus_addr),
    .wave_bus_wdata   (wave_bus_wdata),
    .wave_bus_ack     (wave_bus_ack),
    .wave_bus_rdata   (wave_bus_rdata)
  );

  assign resp_rdata = config_rdata | bridge_rdata;

  // ---------------------------------------------------------------------------
  // Status registers
  // ---------------------------------------------------------------------------
  mss_status_regs u_status (
    .clk_vec          (clk_vec),
    .rst_vec_n        (rst_vec_n),
    .status_access    (status_access),
    .status_write     (status_write),
    .status_addr      (status_addr),
    .status_wdata     (status_wdata),
    .status_rdata     (status_rdata),
    .cfg_loaded       (cfg_loaded),
    .aligned          (aligned),
    .align_valid      (align_valid),
    .align_index      (align_index),
    .queue_count      (queue_count),
    .cap_active       (cap_active),
    .src_idle         (src_idle),
    .dac_late_flag    (dac_late_flag),
    .cap_record_done  (cap_record_done),
    .src_burst_done   (src_burst_done),
    .fire             (fire),
    .fire_kind        (fire_kind),
    .fire_index       (fire_index),
    .fire_residual    (fire_residual),
    .fire_late        (fire_late),
    .drop_count_inc   (drop_count_inc),
    .drop_queue_full  (drop_queue_full),
    .drop_unaligned   (drop_unaligned),
    .align_reject     (align_reject),
    .smp_reset_seen   (smp_reset_seen),
    .dac_late_clear   (dac_late_clear)
  );

endmodule
