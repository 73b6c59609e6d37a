// ============================================================================
// mss_model_pkg.sv : Tonale-MSS channel reference model
// ============================================================================

package mss_model_pkg;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam logic [31:0] MODEL_BLOCK_ID     = 32'h4d53_5301;
  localparam int          MODEL_SRC_MIN_LEAD = 14;
  localparam int          MODEL_QUEUE_DEPTH  = 8;

  localparam logic [3:0]  OPCODE_NOP         = 4'h0;
  localparam logic [3:0]  OPCODE_ALIGN       = 4'h1;
  localparam logic [3:0]  OPCODE_CAPTURE_NEW = 4'h2;
  localparam logic [3:0]  OPCODE_CAPTURE_ADD = 4'h3;
  localparam logic [3:0]  OPCODE_SOURCE      = 4'h4;

  localparam logic [1:0]  FIRE_CAPTURE_NEW   = 2'd0;
  localparam logic [1:0]  FIRE_CAPTURE_ADD   = 2'd1;
  localparam logic [1:0]  FIRE_SOURCE        = 2'd2;

  localparam int          FLAG_QUEUE_DROP     = 0;
  localparam int          FLAG_UNALIGNED_DROP = 1;
  localparam int          FLAG_LATE           = 2;
  localparam int          FLAG_SMP_RESET      = 3;
  localparam int          FLAG_VEC_RESET      = 4;
  localparam int          FLAG_ALIGN_REJECT   = 5;
  localparam int          FLAG_DAC_LATE       = 6;

  // Configuration registers: offset, implemented bits, reset value
  localparam int          CFG_COUNT = 9;
  localparam logic [12:0] CFG_OFFSET [CFG_COUNT] = '{13'h000, 13'h004, 13'h008, 13'h00c, 13'h010,
                                                     13'h014, 13'h018, 13'h01c, 13'h020};
  localparam logic [31:0] CFG_MASK   [CFG_COUNT] = '{32'hffff_ffff, 32'h0000_ffff, 32'h0000_ffff,
                                                     32'h0000_ffff, 32'h0000_ffff, 32'h0000_01ff,
                                                     32'h03ff_ffff, 32'h0001_ffff, 32'h0000_ffff};
  localparam logic [31:0] CFG_RESET  [CFG_COUNT] = '{32'h0, 32'h0, 32'h0, 32'h4000, 32'h0, 32'h1ff,
                                                     32'h0, 32'h1_0000, 32'h3ff};

  localparam int CFG_RATIO_FRAC = 0;
  localparam int CFG_RATIO_INT  = 1;
  localparam int CFG_LEAD       = 2;
  localparam int CFG_GAIN       = 3;
  localparam int CFG_OFFSET_REG = 4;
  localparam int CFG_CAP_LEN    = 5;
  localparam int CFG_SRC_START  = 6;
  localparam int CFG_SRC_STEP   = 7;
  localparam int CFG_SRC_LEN    = 8;

  localparam logic [12:0] STATUS_OFFSET      = 13'h100;
  localparam logic [12:0] FLAGS_OFFSET       = 13'h104;
  localparam logic [12:0] DROP_COUNT_OFFSET  = 13'h108;
  localparam logic [12:0] RESIDUAL_OFFSET    = 13'h10c;
  localparam logic [12:0] LAST_FIRE_OFFSET   = 13'h110;
  localparam logic [12:0] ALIGN_INDEX_OFFSET = 13'h114;
  localparam logic [12:0] CAP_COUNT_OFFSET   = 13'h118;
  localparam logic [12:0] SRC_COUNT_OFFSET   = 13'h11c;

  // ---------------------------------------------------------------------------
  // Bus map
  // ---------------------------------------------------------------------------
  typedef enum int {
    TARGET_CONFIG,
    TARGET_ID,
    TARGET_UNIMPLEMENTED,
    TARGET_STATUS,
    TARGET_CAPTURE,
    TARGET_WAVEFORM,
    TARGET_ERROR
  } bus_target_e;

  function automatic bus_target_e bus_target(logic [15:0] address, logic [2:0] size, int channels);
    logic [2:0]  slot;
    logic [12:0] offset;
    slot   = address[15:13];
    offset = address[12:0];
    if (size != 3'b010) return TARGET_ERROR;
    if (slot == 3'd7) return (offset < 13'h400) ? TARGET_ID : TARGET_ERROR;
    if (int'(slot) >= channels) return TARGET_ERROR;
    if (offset < 13'h100) return TARGET_CONFIG;
    if (offset < 13'h200) return TARGET_STATUS;
    if (offset < 13'h400) return TARGET_UNIMPLEMENTED;
    if (offset < 13'h800) return TARGET_ERROR;
    if (offset < 13'h1000) return TARGET_CAPTURE;
    if (offset < 13'h1800) return TARGET_WAVEFORM;
    return TARGET_ERROR;
  endfunction

  // Wait-state bounds of a target at the nominal clock rates
  function automatic void bus_wait_bounds(bus_target_e target, output int lowest, output int highest);
    case (target)
      TARGET_STATUS, TARGET_CAPTURE, TARGET_WAVEFORM: begin
        lowest  = 2;
        highest = 16;
      end
      TARGET_ERROR: begin
        lowest  = 1;
        highest = 1;
      end
      default: begin
        lowest  = 0;
        highest = 0;
      end
    endcase
  endfunction

  function automatic logic [31:0] id_slot_read(logic [12:0] offset, int channels);
    if (offset == 13'h000) return MODEL_BLOCK_ID;
    if (offset == 13'h004) return 32'(channels);
    return 32'h0;
  endfunction

  function automatic int config_slot(logic [12:0] offset);
    for (int r = 0; r < CFG_COUNT; r++) begin
      if (CFG_OFFSET[r] == {offset[12:2], 2'b00}) return r;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Position arithmetic
  // ---------------------------------------------------------------------------
  localparam longint unsigned MASK48 = 64'h0000_ffff_ffff_ffff;

  function automatic logic [47:0] align_phase(logic [15:0] index_next, logic [15:0] lead_samples);
    logic [15:0] whole;
    whole = index_next + lead_samples;
    return {whole, 32'h0};
  endfunction

  // P(E) for an event cycle that lies cycles after the ALIGN cycle
  function automatic logic [47:0] phase_after(logic [47:0] phase_align, logic [47:0] ratio, longint cycles);
    longint unsigned product;
    product = longint'(cycles) * {16'h0, ratio};
    return 48'((product + {16'h0, phase_align}) & MASK48);
  endfunction

  function automatic logic [47:0] trigger_position(logic [47:0] phase, logic [11:0] offset, logic [47:0] ratio);
    longint unsigned product;
    product = {52'h0, offset} * {16'h0, ratio};
    return 48'(({16'h0, phase} + (product >> 12)) & MASK48);
  endfunction

  function automatic logic [15:0] target_index(logic [47:0] position);
    return position[47:32] + 16'(position[31:0] != 32'h0);
  endfunction

  function automatic logic [31:0] residual_of(logic [47:0] position);
    return 32'h0 - position[31:0];
  endfunction

  // Index i is at or after s
  function automatic bit at_or_after(logic [15:0] index, logic [15:0] s);
    logic [15:0] difference;
    difference = index - s;
    return difference < 16'd32768;
  endfunction

  function automatic logic [15:0] saturate16(longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [15:0] correct_sample(logic [15:0] sample, logic adc_valid, logic [15:0] gain,
                                                 logic [15:0] offset);
    longint product;
    longint scaled;
    if (!adc_valid) return 16'h0;
    product = longint'($signed(sample)) * longint'({16'h0, gain});
    scaled  = product >>> 14;
    return saturate16(scaled + longint'($signed(offset)));
  endfunction

  function automatic logic [31:0] add_contribution(logic [31:0] sum, logic [15:0] x);
    return sum + {{16{x[15]}}, x};
  endfunction

  // Point address k of a burst, 10.16 modulo 2^26
  function automatic logic [25:0] point_address(logic [25:0] start, logic [16:0] step, int k);
    longint unsigned total;
    total = {38'h0, start} + longint'(k) * {47'h0, step};
    return total[25:0];
  endfunction

  function automatic logic [15:0] interpolate(logic [15:0] p0, logic [15:0] p1, logic [15:0] fraction);
    longint difference;
    longint step;
    difference = longint'($signed(p1)) - longint'($signed(p0));
    step       = (longint'({48'h0, fraction}) * difference) >>> 16;
    return 16'(longint'($signed(p0)) + step);
  endfunction

  // ---------------------------------------------------------------------------
  // Trigger record
  // ---------------------------------------------------------------------------
  typedef struct {
    longint      cycle;
    logic [1:0]  kind;
    logic [11:0] offset;
    logic [47:0] position;
    logic [15:0] target;
    logic [31:0] residual;
    logic [15:0] start;
    bit          late;
  } trigger_t;

  function automatic logic [1:0] kind_of(logic [3:0] opcode);
    case (opcode)
      OPCODE_CAPTURE_NEW: return FIRE_CAPTURE_NEW;
      OPCODE_CAPTURE_ADD: return FIRE_CAPTURE_ADD;
      default:            return FIRE_SOURCE;
    endcase
  endfunction

  function automatic bit is_trigger(logic [3:0] opcode);
    return opcode == OPCODE_CAPTURE_NEW || opcode == OPCODE_CAPTURE_ADD || opcode == OPCODE_SOURCE;
  endfunction

  // ---------------------------------------------------------------------------
  // Channel model
  // ---------------------------------------------------------------------------
  class mss_channel_model;

    // Configuration, fabric view and the copy the vector domain uses
    logic [31:0] cfg    [CFG_COUNT];
    logic [31:0] shadow [CFG_COUNT];

    // Buffers; a word is known once the bus or a record has written it
    logic [15:0] points      [1024];
    bit          point_known [1024];
    logic [31:0] sums        [512];
    bit          sum_known   [512];

    // Status registers
    logic [6:0]  flags;
    logic [15:0] drop_count;
    logic [31:0] residual;
    logic [15:0] last_start;
    bit          last_late;
    logic [1:0]  last_kind;
    logic [15:0] align_index;
    bit          align_valid;
    logic [15:0] cap_count;
    logic [15:0] src_count;
    bit          aligned;
    bit          cfg_loaded;

    // Trigger timing
    longint      align_edge;
    logic [47:0] align_phase_value;

    // Newest index read and the end of the previous burst, which is kept as
    // its exact distance ahead of that index
    bit          newest_known;
    logic [15:0] newest_last;
    bit          prev_valid;
    longint      prev_ahead;

    function new();
      for (int r = 0; r < CFG_COUNT; r++) begin
        cfg[r]    = CFG_RESET[r];
        shadow[r] = CFG_RESET[r];
      end
      for (int j = 0; j < 1024; j++) point_known[j] = 0;
      for (int a = 0; a < 512; a++) sum_known[a] = 0;
      newest_known = 0;
      vec_reset();
    endfunction

    // Resets
    function void vec_reset();
      flags       = 7'h10;
      drop_count  = 0;
      residual    = 0;
      last_start  = 0;
      last_late   = 0;
      last_kind   = 0;
      align_index = 0;
      align_valid = 0;
      cap_count   = 0;
      src_count   = 0;
      aligned     = 0;
      cfg_loaded  = 0;
      prev_valid  = 0;
    endfunction

    function void ahb_reset();
      for (int r = 0; r < CFG_COUNT; r++) cfg[r] = CFG_RESET[r];
    endfunction

    // Flushed entries count as drops
    function void smp_reset(int flushed);
      aligned      = 0;
      prev_valid   = 0;
      newest_known = 0;
      flags[FLAG_SMP_RESET] = 1;
      count_drops(flushed);
    endfunction

    function void load_shadow();
      for (int r = 0; r < CFG_COUNT; r++) shadow[r] = cfg[r];
      cfg_loaded = 1;
    endfunction

    // Configuration access
    function void cfg_write(logic [12:0] offset, logic [31:0] data);
      int r;
      r = config_slot(offset);
      if (r >= 0) cfg[r] = data & CFG_MASK[r];
    endfunction

    function logic [31:0] cfg_read(logic [12:0] offset);
      int r;
      r = config_slot(offset);
      return (r >= 0) ? cfg[r] : 32'h0;
    endfunction

    function logic [47:0] ratio();
      return {shadow[CFG_RATIO_INT][15:0], shadow[CFG_RATIO_FRAC]};
    endfunction

    // Buffers through the bus
    function void waveform_write(int word, logic [31:0] data);
      points[2*word]          = data[15:0];
      points[2*word + 1]      = data[31:16];
      point_known[2*word]     = 1;
      point_known[2*word + 1] = 1;
    endfunction

    function bit waveform_known(int word);
      return point_known[2*word] && point_known[2*word + 1];
    endfunction

    function logic [31:0] waveform_read(int word);
      return {points[2*word + 1], points[2*word]};
    endfunction

    function void capture_write(int word, logic [31:0] data);
      sums[word]      = data;
      sum_known[word] = 1;
    endfunction

    // Status reads; the activity fields are taken as idle
    function logic [31:0] status_read(logic [12:0] offset);
      case (offset)
        STATUS_OFFSET:      return {28'h0, cfg_loaded, 2'b00, aligned};
        FLAGS_OFFSET:       return {25'h0, flags};
        DROP_COUNT_OFFSET:  return {16'h0, drop_count};
        RESIDUAL_OFFSET:    return residual;
        LAST_FIRE_OFFSET:   return {13'h0, last_kind, last_late, last_start};
        ALIGN_INDEX_OFFSET: return {15'h0, align_valid, align_index};
        CAP_COUNT_OFFSET:   return {16'h0, cap_count};
        SRC_COUNT_OFFSET:   return {16'h0, src_count};
        default:            return 32'h0;
      endcase
    endfunction

    function void status_write(logic [12:0] offset, logic [31:0] data);
      if (offset == FLAGS_OFFSET) flags = flags & ~data[6:0];
      if (offset == DROP_COUNT_OFFSET) drop_count = 0;
    endfunction

    function void count_drops(int count);
      for (int d = 0; d < count; d++) begin
        if (drop_count != 16'hffff) drop_count = drop_count + 1;
      end
    endfunction

    // ALIGN: index_next is I, one more than the newest index read
    function void align(longint cycle, logic [15:0] index_next);
      if (!cfg_loaded) begin
        flags[FLAG_ALIGN_REJECT] = 1;
        return;
      end
      align_edge        = cycle;
      align_phase_value = align_phase(index_next, shadow[CFG_LEAD][15:0]);
      align_index       = index_next;
      align_valid       = 1;
      aligned           = 1;
    endfunction

    function void reject_align();
      flags[FLAG_ALIGN_REJECT] = 1;
    endfunction

    function logic [47:0] phase_at(longint cycle);
      return phase_after(align_phase_value, ratio(), cycle - align_edge);
    endfunction

    function trigger_t make_trigger(longint cycle, logic [3:0] opcode, logic [11:0] offset);
      trigger_t t;
      t.cycle     = cycle;
      t.kind     = kind_of(opcode);
      t.offset   = offset;
      t.position = trigger_position(phase_at(cycle), offset, ratio());
      t.target   = target_index(t.position);
      t.residual = residual_of(t.position);
      t.start    = t.target;
      t.late     = 0;
      return t;
    endfunction

    function void drop_unaligned();
      flags[FLAG_UNALIGNED_DROP] = 1;
      count_drops(1);
    endfunction

    function void drop_queue_full();
      flags[FLAG_QUEUE_DROP] = 1;
      count_drops(1);
    endfunction

    function void log_fire(trigger_t t);
      residual   = t.residual;
      last_start = t.start;
      last_late  = t.late;
      last_kind  = t.kind;
      if (t.late) flags[FLAG_LATE] = 1;
    endfunction

    // The newest index moves forward by its modulo difference, so calls must
    // come at least every 32,767 samples. An index that is not after the last
    // one leaves the reference where it is.
    function void newest_index(logic [15:0] newest);
      int step;
      if (!newest_known) begin
        newest_known = 1;
        newest_last  = newest;
        return;
      end
      step = int'($signed(16'(newest - newest_last)));
      if (step <= 0) return;
      newest_last = newest;
      if (prev_valid) begin
        prev_ahead = prev_ahead - longint'(step);
        if (prev_ahead <= 0) prev_valid = 0;
      end
    endfunction

    // Source stamping rule, in samples beyond the floor (newest index plus
    // SRC_MIN_LEAD). The target lies within 32,767 samples before or 32,768
    // after the floor, as the modular rule of section 3.3 places it, and the
    // kept end at its exact distance. newest_valid
    // says whether the floor at the take is known. Without it the floor is
    // no candidate and the last known index only places the target.
    function trigger_t fire_source(trigger_t t, bit newest_valid, logic [15:0] newest);
      logic [15:0] floor_index;
      longint      latest;
      if (newest_valid) newest_index(newest);
      if (!newest_known) newest_index(t.target - 16'(MODEL_SRC_MIN_LEAD));
      floor_index = newest_last + 16'(MODEL_SRC_MIN_LEAD);
      latest      = longint'(16'(t.target - floor_index));
      if (latest > 32768) latest = latest - 65536;
      if (prev_valid && prev_ahead - MODEL_SRC_MIN_LEAD > latest) latest = prev_ahead - MODEL_SRC_MIN_LEAD;
      if (newest_valid && latest < 0) latest = 0;
      t.start    = floor_index + 16'(latest);
      t.late     = (t.start != t.target);
      prev_valid = 1;
      prev_ahead = latest + MODEL_SRC_MIN_LEAD + longint'(source_length());
      log_fire(t);
      return t;
    endfunction

    function void finish_source();
      src_count = src_count + 1;
    endfunction

    function int source_length();
      return int'(shadow[CFG_SRC_LEN][15:0]) + 1;
    endfunction

    function int capture_length();
      return int'(shadow[CFG_CAP_LEN][8:0]) + 1;
    endfunction

    function bit source_point_known(int k);
      logic [25:0] address;
      int          i;
      address = point_address(shadow[CFG_SRC_START][25:0], shadow[CFG_SRC_STEP][16:0], k);
      i       = int'(address[25:16]);
      return point_known[i] && point_known[(i + 1) % 1024];
    endfunction

    function logic [15:0] source_point(int k);
      logic [25:0] address;
      int          i;
      address = point_address(shadow[CFG_SRC_START][25:0], shadow[CFG_SRC_STEP][16:0], k);
      i       = int'(address[25:16]);
      return interpolate(points[i], points[(i + 1) % 1024], address[15:0]);
    endfunction

    function trigger_t fire_capture(trigger_t t, logic [15:0] start);
      t.start = start;
      t.late  = (start != t.target);
      log_fire(t);
      return t;
    endfunction

    // One word of a record: sum a takes the corrected sample
    function void capture_word(int a, logic [1:0] kind, logic [15:0] sample, logic adc_valid);
      logic [15:0] x;
      x = correct_sample(sample, adc_valid, shadow[CFG_GAIN][15:0], shadow[CFG_OFFSET_REG][15:0]);
      if (kind == FIRE_CAPTURE_NEW) begin
        sums[a]      = {{16{x[15]}}, x};
        sum_known[a] = 1;
      end
      else begin
        sums[a] = add_contribution(sums[a], x);
      end
    endfunction

    function void finish_capture();
      cap_count = cap_count + 1;
    endfunction

  endclass

endpackage
