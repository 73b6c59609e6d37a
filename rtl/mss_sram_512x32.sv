// ============================================================================
// mss_sram_512x32.sv : 512x32 two-port SRAM with gated port clocks
// ============================================================================

module mss_sram_512x32 #(
  parameter bit PORT0_READ = 1'b1
) (
  input  logic        clk,
  input  logic        scan_en,

  // Port 0, read and write
  input  logic        p0_select,
  input  logic        p0_write,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  // Port 1, read only
  input  logic        p1_select,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        p0_clk;
  logic        p1_clk;
  // verilator lint_off UNUSEDSIGNAL
  // Port-0 read data is left open when the port only writes
  logic [31:0] p0_dout;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] p1_dout;
  logic        p1_read_pending;

  // ---------------------------------------------------------------------------
  // Port clocks, each enabled by its select
  // ---------------------------------------------------------------------------
  mss_clock_gate u_p0_gate (
    .clk       (clk),
    .enable    (p0_select),
    .scan_en   (scan_en),
    .gated_clk (p0_clk)
  );

  mss_clock_gate u_p1_gate (
    .clk       (clk),
    .enable    (p1_select),
    .scan_en   (scan_en),
    .gated_clk (p1_clk)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (p0_clk),
    .csb0   (!p0_select),
    .web0   (!p0_write),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (p1_clk),
    .csb1   (!p1_select),
    .addr1  (p1_addr),
    .dout1  (p1_dout)
  );

  // ---------------------------------------------------------------------------
  // Read data registers
  // ---------------------------------------------------------------------------
  // Read data settles about half a cycle after the access edge, so it is
  // registered on the next edge and never used directly.
  always_ff @(posedge clk) begin
    p1_read_pending <= p1_select;
  end

  always_ff @(posedge clk) begin
    if (p1_read_pending) begin
      p1_rdata <= p1_dout;
    end
  end

  if (PORT0_READ) begin : g_port0_read
    logic p0_read_pending;

    always_ff @(posedge clk) begin
      p0_read_pending <= p0_select && !p0_write;
    end

    always_ff @(posedge clk) begin
      if (p0_read_pending) begin
        p0_rdata <= p0_dout;
      end
    end
  end else begin : g_port0_write_only
    assign p0_rdata = '0;
  end

  // ---------------------------------------------------------------------------
  // Same-word guard check
  // ---------------------------------------------------------------------------
  // The macro gives no defined result for a write and a read of one word in
  // the same cycle; the users of the wrapper hold such an access back.
  // The check starts once both selects are known, so that the four-state
  // simulation does not fail on the first edge before reset.
  same_word_write_read : assert property (
    @(posedge clk) (p0_select && p0_write && p1_select) === 1'b1 |-> p0_addr != p1_addr
  );

endmodule
