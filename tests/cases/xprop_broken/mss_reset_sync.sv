// ============================================================================
// mss_reset_sync.sv : reset synchronizer missing its second-stage reset
// ============================================================================

// Deliberately broken: the second stage keeps its unknown start value while
// the reset is held, so every register reset from it is unknown.
module mss_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_first <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : sync_second;

endmodule
