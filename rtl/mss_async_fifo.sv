// ============================================================================
// mss_async_fifo.sv : dual-clock FIFO with Gray pointers
// ============================================================================

module mss_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int ADDR_WIDTH = 4,
  parameter bit WR_CLEAR   = 1'b0,
  parameter bit RD_CLEAR   = 1'b0
) (
  // Write side. The clear and the reset of the sent pointer are used only
  // when WR_CLEAR is set, and likewise on the read side.
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             wr_clear,
  input  logic             wr_sent_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  // Read side, show-ahead
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rd_clear,
  input  logic             rd_sent_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0]    storage [DEPTH];

  logic [ADDR_WIDTH:0] wr_binary;
  logic [ADDR_WIDTH:0] wr_binary_next;
  logic [ADDR_WIDTH:0] wr_gray;
  logic [ADDR_WIDTH:0] wr_gray_next;
  logic [ADDR_WIDTH:0] wr_gray_sent;
  logic [ADDR_WIDTH:0] wr_gray_sync;
  logic [ADDR_WIDTH:0] rd_binary;
  logic [ADDR_WIDTH:0] rd_binary_next;
  logic [ADDR_WIDTH:0] rd_gray;
  logic [ADDR_WIDTH:0] rd_gray_next;
  logic [ADDR_WIDTH:0] rd_gray_sent;
  logic [ADDR_WIDTH:0] rd_gray_sync;
  logic                wr_push;
  logic                rd_pop;

  // ---------------------------------------------------------------------------
  // Write pointer and storage
  // ---------------------------------------------------------------------------
  assign wr_push        = wr_en && !wr_full;
  assign wr_binary_next = wr_binary + {{ADDR_WIDTH{1'b0}}, wr_push};
  assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (WR_CLEAR && wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_gray_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_binary[ADDR_WIDTH-1:0]] <= wr_data;
    end
  end

  // A half that the other domain's reset clears synchronously sends its own
  // copy of the pointer, which that reset clears at once. The other half then
  // never sees a pointer from before its reset, however short the reset was.
  if (WR_CLEAR) begin : g_wr_sent
    always_ff @(posedge wr_clk or negedge wr_sent_rst_n) begin
      if (!wr_sent_rst_n) begin
        wr_gray_sent <= '0;
      end else if (wr_clear) begin
        wr_gray_sent <= '0;
      end else begin
        wr_gray_sent <= wr_gray_next;
      end
    end
  end else begin : g_wr_shared
    assign wr_gray_sent = wr_gray;
  end

  // Full when the read pointer is one lap behind
  assign wr_full = (wr_gray == {~rd_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_sync[ADDR_WIDTH-2:0]});

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------
  assign rd_valid       = (rd_gray != wr_gray_sync);
  assign rd_pop         = rd_en && rd_valid;
  assign rd_binary_next = rd_binary + {{ADDR_WIDTH{1'b0}}, rd_pop};
  assign rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);
  assign rd_data        = storage[rd_binary[ADDR_WIDTH-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (RD_CLEAR && rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_gray_next;
    end
  end

  if (RD_CLEAR) begin : g_rd_sent
    always_ff @(posedge rd_clk or negedge rd_sent_rst_n) begin
      if (!rd_sent_rst_n) begin
        rd_gray_sent <= '0;
      end else if (rd_clear) begin
        rd_gray_sent <= '0;
      end else begin
        rd_gray_sent <= rd_gray_next;
      end
    end
  end else begin : g_rd_shared
    assign rd_gray_sent = rd_gray;
  end

  // ---------------------------------------------------------------------------
  // Pointer synchronizers
  // ---------------------------------------------------------------------------
  for (genvar bit_index = 0; bit_index <= ADDR_WIDTH; bit_index++) begin : g_sync
    mss_sync_bit u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray_sent[bit_index]),
      .q     (wr_gray_sync[bit_index])
    );

    mss_sync_bit u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray_sent[bit_index]),
      .q     (rd_gray_sync[bit_index])
    );
  end

endmodule
