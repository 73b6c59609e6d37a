// ============================================================================
// mss_channel.sv : one mixed-signal channel
// ============================================================================

module mss_channel (
  input  logic        scan_en,

  // Vector domain
  input  logic        clk_vec,
  input  logic        rst_vec_n,
  input  logic        rst_smp_vec_n,
  input  logic        rst_link_vec_n,
  input  logic        ev_valid,
  input  logic [3:0]  ev_opcode,
  input  logic [11:0] ev_offset,
  output logic [3:0]  trig_pending,
  output logic        ready,
  output logic        done,

  // Sample domain
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        rst_vec_smp_n,
  input  logic [15:0] adc_data,
  input  logic        adc_valid,
  output logic [15:0] dac_data,
  output logic        dac_valid,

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
  output logic        resp_error
);

  // ---------------------------------------------------------------------------
  // Shadow configuration
  // ---------------------------------------------------------------------------
  logic        cfg_loaded;
  logic [47:0] cfg_ratio;
  logic [15:0] cfg_lead;
  logic [15:0] cfg_gain;
  logic [15:0] cfg_offset;
  logic [8:0]  cfg_cap_len;
  logic [25:0] cfg_src_start;
  logic [16:0] cfg_src_step;
  logic [15:0] cfg_src_len;

  // ---------------------------------------------------------------------------
  // Sample stream and capture control
  // ---------------------------------------------------------------------------
  logic        smp_reset_active;
  logic        smp_word_valid;
  logic [15:0] smp_word_index;
  logic        cap_write;
  logic [8:0]  cap_addr;
  logic        cap_first_pass;
  logic [15:0] smp_index;

  // ---------------------------------------------------------------------------
  // Source control
  // ---------------------------------------------------------------------------
  logic        src_start;
  logic [15:0] src_start_index;
  logic        src_idle;
  logic        src_waiting;
  logic        src_first_write;
  logic        src_burst_done;
  logic        dac_late_flag;
  logic        dac_late_clear;

  // ---------------------------------------------------------------------------
  // Buffer access from the bus
  // ---------------------------------------------------------------------------
  logic        cap_bus_req;
  logic        cap_bus_write;
  logic [8:0]  cap_bus_addr;
  logic [31:0] cap_bus_wdata;
  logic        cap_bus_ack;
  logic [31:0] cap_bus_rdata;
  logic        wave_bus_req;
  logic        wave_bus_write;
  logic [8:0]  wave_bus_addr;
  logic [31:0] wave_bus_wdata;
  logic        wave_bus_ack;
  logic [31:0] wave_bus_rdata;

  // ---------------------------------------------------------------------------
  // Trigger status
  // ---------------------------------------------------------------------------
  logic        aligned;
  logic        align_valid;
  logic [15:0] align_index;
  logic [3:0]  queue_count;
  logic        cap_active;
  logic        cap_fire;
  logic        cap_record_done;
  logic        fire;
  logic [1:0]  fire_kind;
  logic [15:0] fire_index;
  logic [31:0] fire_residual;
  logic        fire_late;
  logic [3:0]  drop_count_inc;
  logic        drop_queue_full;
  logic        drop_unaligned;
  logic        align_reject;
  logic        smp_reset_seen;

  // ---------------------------------------------------------------------------
  // Trigger path
  // ---------------------------------------------------------------------------
  mss_trigger_path u_trigger (
    .clk              (clk_vec),
    .rst_n            (rst_vec_n),
    .smp_reset_active (smp_reset_active),
    .ev_valid         (ev_valid),
    .ev_opcode        (ev_opcode),
    .ev_offset        (ev_offset),
    .cfg_loaded       (cfg_loaded),
    .cfg_ratio        (cfg_ratio),
    .cfg_lead         (cfg_lead),
    .cfg_cap_len      (cfg_cap_len),
    .cfg_src_len      (cfg_src_len),
    .smp_word_valid   (smp_word_valid),
    .smp_word_index   (smp_word_index),
    .cap_write        (cap_write),
    .cap_addr         (cap_addr),
    .cap_first_pass   (cap_first_pass),
    .src_start        (src_start),
    .src_start_index  (src_start_index),
    .src_idle         (src_idle),
    .src_waiting      (src_waiting),
    .trig_pending     (trig_pending),
    .aligned          (aligned),
    .align_valid      (align_valid),
    .align_index      (align_index),
    .queue_count      (queue_count),
    .cap_active       (cap_active),
    .cap_fire         (cap_fire),
    .cap_record_done  (cap_record_done),
    .fire             (fire),
    .fire_kind        (fire_kind),
    .fire_index       (fire_index),
    .fire_residual    (fire_residual),
    .fire_late        (fire_late),
    .drop_count_inc   (drop_count_inc),
    .drop_queue_full  (drop_queue_full),
    .drop_unaligned   (drop_unaligned),
    .align_reject     (align_reject),
    .smp_reset_seen   (smp_reset_seen)
  );

  // ---------------------------------------------------------------------------
  // Capture path
  // ---------------------------------------------------------------------------
  mss_capture_path u_capture (
    .scan_en          (scan_en),
    .clk_vec          (clk_vec),
    .rst_vec_n        (rst_vec_n),
    .rst_smp_vec_n    (rst_smp_vec_n),
    .rst_link_vec_n   (rst_link_vec_n),
    .clk_smp          (clk_smp),
    .rst_smp_n        (rst_smp_n),
    .rst_vec_smp_n    (rst_vec_smp_n),
    .adc_data         (adc_data),
    .adc_valid        (adc_valid),
    .smp_index        (smp_index),
    .smp_reset_active (smp_reset_active),
    .smp_word_valid   (smp_word_valid),
    .smp_word_index   (smp_word_index),
    .cap_write        (cap_write),
    .cap_addr         (cap_addr),
    .cap_first_pass   (cap_first_pass),
    .cfg_gain         (cfg_gain),
    .cfg_offset       (cfg_offset),
    .bus_req          (cap_bus_req),
    .bus_write        (cap_bus_write),
    .bus_addr         (cap_bus_addr),
    .bus_wdata        (cap_bus_wdata),
    .bus_ack          (cap_bus_ack),
    .bus_rdata        (cap_bus_rdata)
  );

  // ---------------------------------------------------------------------------
  // Source path
  // ---------------------------------------------------------------------------
  mss_source_path u_source (
    .scan_en          (scan_en),
    .clk_vec          (clk_vec),
    .rst_vec_n        (rst_vec_n),
    .rst_smp_vec_n    (rst_smp_vec_n),
    .rst_link_vec_n   (rst_link_vec_n),
    .smp_reset_active (smp_reset_active),
    .clk_smp          (clk_smp),
    .rst_smp_n        (rst_smp_n),
    .rst_vec_smp_n    (rst_vec_smp_n),
    .src_start        (src_start),
    .src_start_index  (src_start_index),
    .src_idle         (src_idle),
    .src_waiting      (src_waiting),
    .src_first_write  (src_first_write),
    .src_burst_done   (src_burst_done),
    .cfg_src_start    (cfg_src_start),
    .cfg_src_step     (cfg_src_step),
    .cfg_src_len      (cfg_src_len),
    .smp_index        (smp_index),
    .dac_data         (dac_data),
    .dac_valid        (dac_valid),
    .dac_late_flag    (dac_late_flag),
    .dac_late_clear   (dac_late_clear),
    .bus_req          (wave_bus_req),
    .bus_write        (wave_bus_write),
    .bus_addr         (wave_bus_addr),
    .bus_wdata        (wave_bus_wdata),
    .bus_ack          (wave_bus_ack),
    .bus_rdata        (wave_bus_rdata)
  );

  // ---------------------------------------------------------------------------
  // Registers, shadow configuration and bus bridge
  // ---------------------------------------------------------------------------
  mss_channel_bus u_bus (
    .clk_ahb          (clk_ahb),
    .rst_ahb_n        (rst_ahb_n),
    .rst_vec_ahb_n    (rst_vec_ahb_n),
    .rst_link_ahb_n   (rst_link_ahb_n),
    .dp_select        (dp_select),
    .dp_write         (dp_write),
    .dp_addr          (dp_addr),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .resp_rdata       (resp_rdata),
    .resp_wait        (resp_wait),
    .resp_error       (resp_error),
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
    .cfg_src_len      (cfg_src_len),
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
    .wave_bus_rdata   (wave_bus_rdata),
    .aligned          (aligned),
    .align_valid      (align_valid),
    .align_index      (align_index),
    .queue_count      (queue_count),
    .cap_active       (cap_active),
    .src_idle         (src_idle),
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
    .dac_late_flag    (dac_late_flag),
    .dac_late_clear   (dac_late_clear)
  );

  // ---------------------------------------------------------------------------
  // Trigger done pulse
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      done <= 1'b0;
    end else begin
      done <= cap_fire || src_first_write;
    end
  end

  assign ready = cfg_loaded;

endmodule
