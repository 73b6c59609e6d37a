// ============================================================================
// mss_trigger_path.sv : channel trigger path, event to capture and source
// ============================================================================

module mss_trigger_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_reset_active,

  // Events
  input  logic        ev_valid,
  input  logic [3:0]  ev_opcode,
  input  logic [11:0] ev_offset,

  // Shadow configuration
  input  logic        cfg_loaded,
  input  logic [47:0] cfg_ratio,
  input  logic [15:0] cfg_lead,
  input  logic [8:0]  cfg_cap_len,
  input  logic [15:0] cfg_src_len,

  // Sample stream
  input  logic        smp_word_valid,
  input  logic [15:0] smp_word_index,

  // Capture control
  output logic        cap_write,
  output logic [8:0]  cap_addr,
  output logic        cap_first_pass,

  // Source control
  output logic        src_start,
  output logic [15:0] src_start_index,
  input  logic        src_idle,
  input  logic        src_waiting,

  // Status
  output logic [3:0]  trig_pending,
  output logic        aligned,
  output logic        align_valid,
  output logic [15:0] align_index,
  output logic [3:0]  queue_count,
  output logic        cap_active,
  output logic        cap_fire,
  output logic        cap_record_done,
  output logic        fire,
  output logic [1:0]  fire_kind,
  output logic [15:0] fire_index,
  output logic [31:0] fire_residual,
  output logic        fire_late,
  output logic [3:0]  drop_count_inc,
  output logic        drop_queue_full,
  output logic        drop_unaligned,
  output logic        align_reject,
  output logic        smp_reset_seen
);

  logic        align_request;
  logic        align_load;
  logic [15:0] align_next_index;
  logic [47:0] phase;

  logic        trig_decode;
  logic        trig_valid;
  logic [1:0]  trig_kind;
  logic        trig_admitted;

  logic        compress_valid;
  logic        entry_valid;
  logic        entry_admitted;
  logic [1:0]  entry_kind;
  logic [15:0] entry_target;
  logic [31:0] entry_residual;

  // ---------------------------------------------------------------------------
  // Event decoder
  // ---------------------------------------------------------------------------
  mss_event_decoder u_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_reset_active (smp_reset_active),
    .aligned          (aligned),
    .ev_valid         (ev_valid),
    .ev_opcode        (ev_opcode),
    .align_request    (align_request),
    .trig_decode      (trig_decode),
    .trig_valid       (trig_valid),
    .trig_kind        (trig_kind),
    .trig_admitted    (trig_admitted)
  );

  // ---------------------------------------------------------------------------
  // Phase accumulator
  // ---------------------------------------------------------------------------
  mss_phase_accumulator u_phase (
    .clk         (clk),
    .cfg_ratio   (cfg_ratio),
    .cfg_lead    (cfg_lead),
    .align_load  (align_load),
    .align_index (align_next_index),
    .phase       (phase)
  );

  // ---------------------------------------------------------------------------
  // Trigger position
  // ---------------------------------------------------------------------------
  mss_trigger_position u_position (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_reset_active (smp_reset_active),
    .cfg_ratio        (cfg_ratio),
    .phase            (phase),
    .ev_offset        (ev_offset),
    .trig_decode      (trig_decode),
    .trig_valid       (trig_valid),
    .trig_kind        (trig_kind),
    .trig_admitted    (trig_admitted),
    .compress_valid   (compress_valid),
    .entry_valid      (entry_valid),
    .entry_admitted   (entry_admitted),
    .entry_kind       (entry_kind),
    .entry_target     (entry_target),
    .entry_residual   (entry_residual)
  );

  // ---------------------------------------------------------------------------
  // Queue, capture arming and source take
  // ---------------------------------------------------------------------------
  mss_coincidence u_coincidence (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_reset_active (smp_reset_active),
    .cfg_loaded       (cfg_loaded),
    .cfg_cap_len      (cfg_cap_len),
    .cfg_src_len      (cfg_src_len),
    .smp_word_valid   (smp_word_valid),
    .smp_word_index   (smp_word_index),
    .align_request    (align_request),
    .trig_valid       (trig_valid),
    .compress_valid   (compress_valid),
    .entry_valid      (entry_valid),
    .entry_admitted   (entry_admitted),
    .entry_kind       (entry_kind),
    .entry_target     (entry_target),
    .entry_residual   (entry_residual),
    .align_load       (align_load),
    .align_next_index (align_next_index),
    .cap_write        (cap_write),
    .cap_addr         (cap_addr),
    .cap_first_pass   (cap_first_pass),
    .cap_active       (cap_active),
    .cap_fire         (cap_fire),
    .cap_record_done  (cap_record_done),
    .src_start        (src_start),
    .src_start_index  (src_start_index),
    .src_idle         (src_idle),
    .src_waiting      (src_waiting),
    .trig_pending     (trig_pending),
    .aligned          (aligned),
    .align_valid      (align_valid),
    .align_index      (align_index),
    .queue_count      (queue_count),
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

endmodule
