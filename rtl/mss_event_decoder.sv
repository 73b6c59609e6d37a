// ============================================================================
// mss_event_decoder.sv : channel event opcode decoder
// ============================================================================

module mss_event_decoder
  import mss_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       smp_reset_active,
  input  logic       aligned,

  input  logic       ev_valid,
  input  logic [3:0] ev_opcode,

  output logic       align_request,
  output logic       trig_decode,
  output logic       trig_valid,
  output logic [1:0] trig_kind,
  output logic       trig_admitted
);

  logic [1:0] decode_kind;

  // ---------------------------------------------------------------------------
  // Opcode decode
  // ---------------------------------------------------------------------------
  assign align_request = ev_valid && (ev_opcode == OP_ALIGN);
  assign trig_decode   = ev_valid && ((ev_opcode == OP_CAPTURE_NEW) || (ev_opcode == OP_CAPTURE_ADD) || (ev_opcode == OP_SOURCE));

  always_comb begin
    case (ev_opcode)
      OP_CAPTURE_ADD : decode_kind = KIND_CAPTURE_ADD;
      OP_SOURCE      : decode_kind = KIND_SOURCE;
      default        : decode_kind = KIND_CAPTURE_NEW;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Decoder register
  // ---------------------------------------------------------------------------
  // A trigger is admitted only if the channel is aligned when it arrives, so
  // one that precedes an ALIGN never takes a position from the new phase.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid    <= 1'b0;
      trig_admitted <= 1'b0;
    end else begin
      trig_valid    <= trig_decode;
      trig_admitted <= trig_decode && aligned && !smp_reset_active;
    end
  end

  always_ff @(posedge clk) begin
    if (trig_decode) begin
      trig_kind <= decode_kind;
    end
  end

endmodule
