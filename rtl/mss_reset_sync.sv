// ============================================================================
// mss_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module mss_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic sync_first;
  logic sync_second;

  // Assertion is asynchronous, release takes two edges of clk
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // The tester drives the raw reset directly in scan mode
  assign rst_out_n = scan_mode ? rst_in_n : sync_second;

endmodule
