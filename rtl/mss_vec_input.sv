// ============================================================================
// mss_vec_input.sv : vector bus registers, distribution and busy
// ============================================================================

module mss_vec_input
  import mss_pkg::*;
#(
  parameter int CHANNELS = 6
) (
  input  logic                       clk_vec,
  input  logic                       input_rst_vec_n,
  input  logic [CHANNELS-1:0]        channel_rst_vec_n,

  // West ports
  input  logic                       vec_valid,
  input  logic [16*CHANNELS-1:0]     vec_event,
  output logic [CHANNELS-1:0]        vec_busy,
  output logic [CHANNELS-1:0]        vec_done,

  // Channels
  output logic [CHANNELS-1:0]        ev_valid,
  output logic [CHANNELS-1:0][3:0]   ev_opcode,
  output logic [CHANNELS-1:0][11:0]  ev_offset,
  input  logic [CHANNELS-1:0][3:0]   trig_pending,
  input  logic [CHANNELS-1:0]        ready,
  input  logic [CHANNELS-1:0]        done
);

  logic                      input_valid;
  logic [16*CHANNELS-1:0]    input_event;
  logic [CHANNELS-1:0]       input_trigger;
  logic [CHANNELS-1:0]       stage_trigger;
  logic [CHANNELS-1:0][4:0]  triggers_held;
  logic [CHANNELS-1:0]       busy_next;
  logic                      all_ready;

  // ---------------------------------------------------------------------------
  // West input register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_vec or negedge input_rst_vec_n) begin
    if (!input_rst_vec_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= vec_valid;
    end
  end

  always_ff @(posedge clk_vec) begin
    input_event <= vec_event;
  end

  // ---------------------------------------------------------------------------
  // Distribution registers, one per channel
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic stage_valid;

    always_ff @(posedge clk_vec or negedge channel_rst_vec_n[c]) begin
      if (!channel_rst_vec_n[c]) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= input_valid;
      end
    end

    assign ev_valid[c] = stage_valid;

    always_ff @(posedge clk_vec) begin
      ev_opcode[c] <= input_event[16*c+12 +: 4];
      ev_offset[c] <= input_event[16*c +: 12];
    end
  end

  // ---------------------------------------------------------------------------
  // Busy
  // ---------------------------------------------------------------------------
  // Triggers still in the two stages above count against the queue. Busy is
  // set while three or more are held, and while any channel is in reset or
  // has no shadow configuration yet.
  function automatic logic is_trigger(input logic [3:0] opcode);
    is_trigger = (opcode == OP_CAPTURE_NEW) || (opcode == OP_CAPTURE_ADD) || (opcode == OP_SOURCE);
  endfunction

  assign all_ready = &ready;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_busy
    assign input_trigger[c] = input_valid && is_trigger(input_event[16*c+12 +: 4]);
    assign stage_trigger[c] = ev_valid[c] && is_trigger(ev_opcode[c]);
    assign triggers_held[c] = {1'b0, trig_pending[c]} + {4'd0, input_trigger[c]} + {4'd0, stage_trigger[c]};
    assign busy_next[c]     = !all_ready || (triggers_held[c] >= 5'(BUSY_LEVEL));
  end

  // ---------------------------------------------------------------------------
  // West output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_vec or negedge input_rst_vec_n) begin
    if (!input_rst_vec_n) begin
      vec_busy <= {CHANNELS{1'b1}};
      vec_done <= {CHANNELS{1'b0}};
    end else begin
      vec_busy <= busy_next;
      vec_done <= done;
    end
  end

endmodule
