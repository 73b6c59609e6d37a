// ============================================================================
// mss_status_regs.sv : channel status registers, vector domain
// ============================================================================

module mss_status_regs
  import mss_pkg::*;
(
  input  logic        clk_vec,
  input  logic        rst_vec_n,

  // Access from the bridge
  input  logic        status_access,
  input  logic        status_write,
  input  logic [2:0]  status_addr,
  input  logic [31:0] status_wdata,
  output logic [31:0] status_rdata,

  // Channel state
  input  logic        cfg_loaded,
  input  logic        aligned,
  input  logic        align_valid,
  input  logic [15:0] align_index,
  input  logic [3:0]  queue_count,
  input  logic        cap_active,
  input  logic        src_idle,
  input  logic        dac_late_flag,

  // Channel events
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
  output logic        dac_late_clear
);

  logic [5:0]  flags;
  logic [5:0]  flags_set;
  logic [5:0]  flags_clear;
  logic [15:0] drop_count;
  logic [15:0] drop_count_next;
  logic [31:0] residual;
  logic [18:0] last_fire;
  logic [15:0] cap_count;
  logic [15:0] cap_count_next;
  logic [15:0] src_count;
  logic [15:0] src_count_next;
  logic        write_flags;
  logic        write_drop_count;

  // Sixteen-bit count plus a small step. The carry out of the low nibble
  // ripples through the upper bits with one wide AND per bit, so the depth
  // stays at a few gates.
  function automatic logic [15:0] count_next(
    input logic [15:0] value,
    input logic [3:0]  step,
    input logic        saturate
  );
    logic [4:0]  low;
    logic [11:0] upper;
    logic [11:0] ones_below;
    logic        overflow;

    low   = {1'b0, value[3:0]} + {1'b0, step};
    upper = value[15:4];
    for (int k = 0; k < 12; k++) begin
      ones_below[k] = &(upper | ~((12'd1 << k) - 12'd1));
    end
    overflow = low[4] && (&upper);

    if (saturate && overflow) begin
      count_next = 16'hffff;
    end else begin
      count_next = {upper ^ (ones_below & {12{low[4]}}), low[3:0]};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------
  assign write_flags      = status_access && status_write && (status_addr == REG_FLAGS[4:2]);
  assign write_drop_count = status_access && status_write && (status_addr == REG_DROP_COUNT[4:2]);
  assign dac_late_clear   = write_flags && status_wdata[FLAG_DAC_LATE];

  // ---------------------------------------------------------------------------
  // Sticky flags, a new event wins over a clear in the same cycle
  // ---------------------------------------------------------------------------
  assign flags_set[FLAG_QUEUE_DROP]     = drop_queue_full;
  assign flags_set[FLAG_UNALIGNED_DROP] = drop_unaligned;
  assign flags_set[FLAG_LATE]           = fire && fire_late;
  assign flags_set[FLAG_SMP_RESET]      = smp_reset_seen;
  assign flags_set[FLAG_VEC_RESET]      = 1'b0;
  assign flags_set[FLAG_ALIGN_REJECT]   = align_reject;
  assign flags_clear                    = write_flags ? status_wdata[5:0] : 6'd0;

  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      flags <= 6'h10;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  assign drop_count_next = count_next(drop_count, drop_count_inc, 1'b1);
  assign cap_count_next  = count_next(cap_count, {3'd0, cap_record_done}, 1'b0);
  assign src_count_next  = count_next(src_count, {3'd0, src_burst_done}, 1'b0);

  // A clear keeps the drops of its own cycle, so no lost trigger goes uncounted
  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      drop_count <= 16'd0;
      cap_count  <= 16'd0;
      src_count  <= 16'd0;
    end else begin
      drop_count <= write_drop_count ? {12'd0, drop_count_inc} : drop_count_next;
      cap_count  <= cap_count_next;
      src_count  <= src_count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Fire log
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      residual  <= 32'd0;
      last_fire <= 19'd0;
    end else if (fire) begin
      residual  <= fire_residual;
      last_fire <= {fire_kind, fire_late, fire_index};
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------
  always_comb begin
    case (status_addr)
      REG_STATUS[4:2]:     status_rdata = {24'd0, queue_count, cfg_loaded, !src_idle, cap_active, aligned};
      REG_FLAGS[4:2]:      status_rdata = {25'd0, dac_late_flag, flags};
      REG_DROP_COUNT[4:2]: status_rdata = {16'd0, drop_count};
      REG_RESIDUAL[4:2]:   status_rdata = residual;
      REG_LAST_FIRE[4:2]:  status_rdata = {13'd0, last_fire};
      REG_ALIGN_IDX[4:2]:  status_rdata = {15'd0, align_valid, align_index};
      REG_CAP_COUNT[4:2]:  status_rdata = {16'd0, cap_count};
      default:             status_rdata = {16'd0, src_count};
    endcase
  end

endmodule
