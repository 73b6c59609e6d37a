// ============================================================================
// mss_coincidence.sv : trigger queue, capture arming and source take
// ============================================================================

// Adders whose sum wraps leave the carry output open
// verilator lint_off PINCONNECTEMPTY

module mss_coincidence
  import mss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_reset_active,

  // Configuration
  input  logic        cfg_loaded,
  input  logic [8:0]  cfg_cap_len,
  input  logic [15:0] cfg_src_len,

  // Sample stream
  input  logic        smp_word_valid,
  input  logic [15:0] smp_word_index,

  // Decoder and position pipeline
  input  logic        align_request,
  input  logic        trig_valid,
  input  logic        compress_valid,
  input  logic        entry_valid,
  input  logic        entry_admitted,
  input  logic [1:0]  entry_kind,
  input  logic [15:0] entry_target,
  input  logic [31:0] entry_residual,

  // Phase load
  output logic        align_load,
  output logic [15:0] align_next_index,

  // Capture control
  output logic        cap_write,
  output logic [8:0]  cap_addr,
  output logic        cap_first_pass,
  output logic        cap_active,
  output logic        cap_fire,
  output logic        cap_record_done,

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

  localparam int ENTRY_WIDTH = 50;

  // Newest sample index
  logic                   index_known;
  logic [15:0]            index_next;
  logic [15:0]            index_floor;
  logic [15:0]            source_floor;

  // Queue
  logic [ENTRY_WIDTH-1:0] queue_entry [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0] incoming_entry;
  logic [3:0]             stored_count;
  logic                   incoming_ok;
  logic                   queue_empty;
  logic                   queue_full;
  logic                   queue_room;
  logic [15:0]            head_target;
  logic [31:0]            head_residual;
  logic [1:0]             head_kind;
  logic                   head_valid;
  logic                   take_capture;
  logic                   take_source;
  logic                   pop;
  logic                   push;
  logic                   bypass;
  logic                   unaligned_drop;
  logic                   full_drop;
  logic [3:0]             flushed;

  // Source start index
  logic [15:0]            target_offset;
  logic                   target_halfway;
  logic                   target_before_floor;
  logic [17:0]            target_distance;
  logic [17:0]            target_start_offset;
  logic [15:0]            prev_next;
  logic [15:0]            prev_next_sum;
  logic [16:0]            prev_beyond;
  logic [16:0]            prev_step;
  logic                   prev_kept;
  logic                   choose_prev;
  logic                   choose_floor;
  logic [15:0]            start_index;
  logic [17:0]            start_offset;
  logic [17:0]            src_offset;
  logic [17:0]            end_distance;
  logic [31:0]            src_residual;
  logic                   src_late;
  logic                   src_log;
  logic                   src_log_held;

  // Capture, the armed or recording record
  logic                   cap_armed;
  logic                   cap_recording;
  logic [15:0]            cap_target;
  logic [31:0]            cap_residual;
  logic                   cap_new;
  logic [15:0]            cap_start_index;
  logic [31:0]            cap_fire_residual;
  logic                   cap_late;
  // verilator lint_off UNUSEDSIGNAL
  // Only the sign of the difference is used
  logic [15:0]            word_after_target;
  // verilator lint_on UNUSEDSIGNAL
  logic                   cap_match;
  logic                   cap_step;
  logic                   cap_word;
  logic                   cap_last;
  logic                   step_is_last;
  logic [8:0]             cap_addr_next;
  logic                   cap_open;
  logic                   cap_load_next;
  logic                   cap_load_head;
  logic                   smp_reset_active_q;

  // Capture, the trigger waiting behind it
  logic                   next_valid;
  logic [15:0]            next_target;
  logic [31:0]            next_residual;
  logic                   next_new;
  logic                   head_to_next;

  // ===========================================================================
  // Newest sample index
  // ===========================================================================
  mss_prefix_adder #(.WIDTH (16)) u_index_next (
    .a         (smp_word_index),
    .b         (16'd0),
    .carry_in  (1'b1),
    .sum       (index_next),
    .carry_out ()
  );

  mss_prefix_adder #(.WIDTH (16)) u_index_floor (
    .a         (smp_word_index),
    .b         (16'(SRC_MIN_LEAD)),
    .carry_in  (1'b0),
    .sum       (index_floor),
    .carry_out ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_known <= 1'b0;
    end else if (smp_reset_active) begin
      index_known <= 1'b0;
    end else if (smp_word_valid) begin
      index_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_word_valid) begin
      align_next_index <= index_next;
      source_floor     <= index_floor;
    end
  end

  // ===========================================================================
  // ALIGN
  // ===========================================================================
  assign align_load = align_request && cfg_loaded && index_known && !smp_reset_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned      <= 1'b0;
      align_valid  <= 1'b0;
      align_index  <= '0;
      align_reject <= 1'b0;
    end else begin
      align_reject <= align_request && !align_load;
      if (smp_reset_active) begin
        aligned <= 1'b0;
      end else if (align_load) begin
        aligned <= 1'b1;
      end
      if (align_load) begin
        align_valid <= 1'b1;
        align_index <= align_next_index;
      end
    end
  end

  // ===========================================================================
  // Queue head and take
  // ===========================================================================
  // An empty queue passes the incoming entry straight to the take, which
  // keeps the source latency fixed.
  assign incoming_ok    = entry_valid && entry_admitted && !smp_reset_active;
  assign incoming_entry = {entry_kind, entry_residual, entry_target};
  assign queue_empty    = (stored_count == 4'd0);

  assign head_valid    = !queue_empty || incoming_ok;
  assign head_target   = queue_empty ? entry_target   : queue_entry[0][15:0];
  assign head_residual = queue_empty ? entry_residual : queue_entry[0][47:16];
  assign head_kind     = queue_empty ? entry_kind     : queue_entry[0][49:48];

  // A capture waiting in the next slot is still the head, so nothing behind
  // it is taken. src_idle still reads high in the cycle of src_start, so that
  // cycle is excluded to avoid a second take of one burst, and a source take
  // also waits for its own fire log to be written.
  assign take_capture = head_valid && !head_kind[1] && !next_valid && !smp_reset_active;
  assign take_source  = head_valid && (head_kind == KIND_SOURCE) && !next_valid && src_idle && !src_start &&
                        !src_log_held && !smp_reset_active;

  // Every trigger that has left the queue but has not reached its path still
  // counts as an entry: a capture in the next slot, a source in src_start and
  // one that waits inside the source path behind the running burst. A source
  // take therefore frees no room, and a capture that goes straight to an idle
  // capture path frees it only when that path was idle at the start of the
  // cycle, to keep the capture match out of the queue enables.
  assign queue_count    = stored_count + {3'd0, next_valid} + {3'd0, src_start} + {3'd0, src_waiting};
  assign queue_full     = queue_count[3];
  assign pop            = (take_capture || take_source) && !queue_empty;
  assign bypass         = (take_capture || take_source) && queue_empty;
  assign queue_room     = !queue_full || (take_capture && !cap_armed && !cap_recording);
  assign push           = incoming_ok && !bypass && queue_room;
  assign full_drop      = incoming_ok && !bypass && !queue_room;
  assign unaligned_drop = entry_valid && !incoming_ok;

  // A source trigger past the queue has fired already, so only the stored
  // entries and the next slot are flushed as drops.
  assign flushed        = smp_reset_active ? (stored_count + {3'd0, next_valid}) : 4'd0;

  // ===========================================================================
  // Queue storage, head at entry 0
  // ===========================================================================
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && (stored_count == 4'(i + (pop ? 1 : 0)))) begin
        queue_entry[i] <= incoming_entry;
      end else if (pop && (i < QUEUE_DEPTH - 1)) begin
        queue_entry[i] <= queue_entry[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_count <= '0;
    end else if (smp_reset_active) begin
      stored_count <= '0;
    end else begin
      stored_count <= stored_count - {3'd0, pop} + {3'd0, push};
    end
  end

  // ===========================================================================
  // Drops
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_unaligned     <= 1'b0;
      drop_queue_full    <= 1'b0;
      drop_count_inc     <= '0;
      smp_reset_active_q <= 1'b0;
      smp_reset_seen     <= 1'b0;
    end else begin
      drop_unaligned     <= unaligned_drop;
      drop_queue_full    <= full_drop;
      drop_count_inc     <= flushed + {3'd0, unaligned_drop || full_drop};
      smp_reset_active_q <= smp_reset_active;
      smp_reset_seen     <= smp_reset_active && !smp_reset_active_q;
    end
  end

  // ===========================================================================
  // Source start index B
  // ===========================================================================
  // Candidates are placed by their distance beyond the floor. The target is
  // taken modulo 2^16, from 32,767 samples before to 32,768 after the floor,
  // but the kept end can lie further out, so its distance is held exactly.
  assign target_offset = head_target - source_floor;

  // An offset of exactly 2^15 lies after the floor.
  assign target_halfway      = (target_offset == 16'h8000);
  assign target_before_floor = target_offset[15] && !target_halfway;
  assign target_distance     = {{2{target_before_floor}}, target_offset};

  // A target before the floor lies before every kept end, and an end 65,536
  // or more beyond the floor lies after every target.
  assign prev_kept    = (prev_beyond != 17'd0);
  assign choose_prev  = prev_kept && (target_before_floor || prev_beyond[16] || (target_offset < prev_beyond[15:0]));
  assign choose_floor = index_known && target_before_floor && !choose_prev;

  always_comb begin
    if (choose_prev) begin
      start_index = prev_next;
    end else if (choose_floor) begin
      start_index = source_floor;
    end else begin
      start_index = head_target;
    end
  end

  // Offset of B from the floor after this edge. A word read in the take
  // cycle moves the floor one sample on, so every candidate is taken one
  // nearer.
  assign target_start_offset = target_distance - {17'd0, smp_word_valid};

  always_comb begin
    if (choose_prev) begin
      start_offset = {1'b0, prev_step};
    end else if (choose_floor) begin
      start_offset = {18{smp_word_valid}};
    end else begin
      start_offset = target_start_offset;
    end
  end

  // ===========================================================================
  // Source take
  // ===========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_start <= 1'b0;
    end else begin
      src_start <= take_source;
    end
  end

  always_ff @(posedge clk) begin
    if (take_source) begin
      src_start_index <= start_index;
      src_offset      <= start_offset;
      src_residual    <= head_residual;
      src_late        <= choose_prev || choose_floor;
    end
  end

  // ===========================================================================
  // End of the previous burst
  // ===========================================================================
  // Index after the burst, B + SRC_LEN + 1
  mss_prefix_adder #(.WIDTH (16)) u_prev_next (
    .a         (src_start_index),
    .b         (cfg_src_len),
    .carry_in  (1'b1),
    .sum       (prev_next_sum),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (src_start) begin
      prev_next <= prev_next_sum;
    end
  end

  // Its distance beyond the floor after this edge
  assign end_distance = src_offset + {2'b0, cfg_src_len} + {17'd0, !smp_word_valid};

  assign prev_step = prev_beyond - {16'd0, smp_word_valid};

  // The distance falls by one with every word read and the end is forgotten
  // at zero, where the floor has reached it. A take waits until all but the
  // last few words of the burst before it are in the source FIFO, so the end
  // then lies at most 32,768 samples plus the FIFO and pipeline depth beyond
  // the floor. A burst adds at most 65,536, which keeps every distance below
  // 2^17.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_beyond <= '0;
    end else if (smp_reset_active) begin
      prev_beyond <= '0;
    end else if (src_start) begin
      prev_beyond <= end_distance[17] ? 17'd0 : end_distance[16:0];
    end else if (prev_kept) begin
      prev_beyond <= prev_step;
    end
  end

  // ===========================================================================
  // Capture arming and record addresses
  // ===========================================================================
  mss_prefix_adder #(.WIDTH (16)) u_word_after_target (
    .a         (smp_word_index),
    .b         (~cap_target),
    .carry_in  (1'b1),
    .sum       (word_after_target),
    .carry_out ()
  );

  // The last-word test of a longer record is taken from registers, so the
  // index compare is the only logic behind the FIFO read data. Only the
  // one-word record adds the compare to the arming of the next record.
  assign cap_match     = smp_word_valid && cap_armed && !word_after_target[15] && !smp_reset_active;
  assign cap_step      = smp_word_valid && cap_recording && !smp_reset_active;
  assign cap_word      = cap_match || cap_step;
  assign cap_addr_next = cap_addr + 9'd1;
  assign step_is_last  = (cap_addr_next == cfg_cap_len);
  assign cap_last      = (cap_match && (cfg_cap_len == 9'd0)) || (cap_step && step_is_last);

  // The record that ends with this word makes room for the next one, so the
  // word right after it can start the next record.
  assign cap_open      = (!cap_armed && !cap_recording) || cap_last;
  assign cap_load_next = cap_open && next_valid;
  assign cap_load_head = cap_open && take_capture;
  assign head_to_next  = take_capture && !cap_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_armed       <= 1'b0;
      cap_recording   <= 1'b0;
      next_valid      <= 1'b0;
      cap_write       <= 1'b0;
      cap_fire        <= 1'b0;
      cap_record_done <= 1'b0;
    end else begin
      cap_write       <= cap_word;
      cap_fire        <= cap_match;
      cap_record_done <= cap_last;
      if (smp_reset_active) begin
        cap_armed <= 1'b0;
      end else if (cap_load_next || cap_load_head) begin
        cap_armed <= 1'b1;
      end else if (cap_match) begin
        cap_armed <= 1'b0;
      end
      if (smp_reset_active) begin
        cap_recording <= 1'b0;
      end else if (cap_word) begin
        cap_recording <= !cap_last;
      end
      if (smp_reset_active) begin
        next_valid <= 1'b0;
      end else if (head_to_next) begin
        next_valid <= 1'b1;
      end else if (cap_load_next) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Armed record. The loads from the next slot and from the head exclude each
  // other, so the registered next_valid selects and only cap_open waits for
  // the index compare.
  always_ff @(posedge clk) begin
    if (cap_open) begin
      if (next_valid) begin
        cap_target   <= next_target;
        cap_residual <= next_residual;
        cap_new      <= next_new;
      end else begin
        cap_target   <= head_target;
        cap_residual <= head_residual;
        cap_new      <= (head_kind == KIND_CAPTURE_NEW);
      end
    end
  end

  // Next record, loaded at every take and valid only when the armed record
  // stays
  always_ff @(posedge clk) begin
    if (take_capture) begin
      next_target   <= head_target;
      next_residual <= head_residual;
      next_new      <= (head_kind == KIND_CAPTURE_NEW);
    end
  end

  // Record words and the fire log, kept apart from the armed record because
  // the next record can be armed in the cycle of the first word
  always_ff @(posedge clk) begin
    cap_first_pass <= cap_new;
    if (cap_match) begin
      cap_addr          <= '0;
      cap_start_index   <= smp_word_index;
      cap_fire_residual <= cap_residual;
      cap_late          <= (smp_word_index != cap_target);
    end else if (cap_step) begin
      cap_addr <= cap_addr_next;
    end
  end

  assign cap_active = cap_armed || cap_recording;

  // ===========================================================================
  // Fire log
  // ===========================================================================
  // The capture has priority on the log outputs. A source take in a cycle
  // with a capture start is held until a cycle without one, because the
  // one-word records can start in consecutive cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_log      <= 1'b0;
      src_log_held <= 1'b0;
    end else begin
      src_log      <= (take_source || src_log_held) && !cap_match;
      src_log_held <= (take_source || src_log_held) && cap_match;
    end
  end

  assign fire          = cap_fire || src_log;
  assign fire_kind     = cap_fire ? (cap_first_pass ? KIND_CAPTURE_NEW : KIND_CAPTURE_ADD) : KIND_SOURCE;
  assign fire_index    = cap_fire ? cap_start_index : src_start_index;
  assign fire_residual = cap_fire ? cap_fire_residual : src_residual;
  assign fire_late     = cap_fire ? cap_late : src_late;

  // ===========================================================================
  // Pending triggers
  // ===========================================================================
  // At most eight queued and three in flight, so the sum stays below 15
  assign trig_pending = queue_count + {3'd0, trig_valid} + {3'd0, compress_valid} + {3'd0, entry_valid};

endmodule
