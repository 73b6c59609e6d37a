// ============================================================================
// mss_async_fifo.sv : dual-clock FIFO with Gray pointers
// ============================================================================

module mss_async_fifo #(
  parameter int WIDTH        = 32,
  parameter int ADDR_WIDTH   = 4,
  parameter bit WR_HOLD      = 1'b0,
  parameter bit RD_HANDSHAKE = 1'b0
) (
  // Write side. The clear and the sent pointer's reset are used only with
  // RD_HANDSHAKE, and rd_hold_n likewise.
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
  input  logic             rd_hold_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0]    storage [DEPTH];

  logic [ADDR_WIDTH:0] wr_gray;
  logic [ADDR_WIDTH:0] wr_binary;
  logic [ADDR_WIDTH:0] wr_binary_next;
  logic [ADDR_WIDTH:0] wr_gray_next;
  logic [ADDR_WIDTH:0] wr_gray_sent;
  logic [ADDR_WIDTH:0] wr_gray_sync;
  logic                wr_push;
  logic                wr_store;
  logic                wr_clearing;
  logic                wr_room;

  logic [ADDR_WIDTH:0] rd_gray;
  logic [ADDR_WIDTH:0] rd_binary;
  logic [ADDR_WIDTH:0] rd_binary_next;
  logic [ADDR_WIDTH:0] rd_gray_next;
  logic [ADDR_WIDTH:0] rd_gray_sync;
  logic                rd_pop;
  logic                rd_run;
  logic                rd_zero;

  function automatic logic [ADDR_WIDTH:0] gray_to_binary(input logic [ADDR_WIDTH:0] gray);
    logic [ADDR_WIDTH:0] binary;
    binary[ADDR_WIDTH] = gray[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Write pointer and storage
  // ---------------------------------------------------------------------------
  // The pointers are held in Gray code alone, so an enable that falls at an
  // asynchronous reset of its own domain changes one pointer bit at most and
  // the pointer takes either its old or its next value.
  assign wr_binary      = gray_to_binary(wr_gray);
  assign wr_room        = (wr_gray != {~rd_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_sync[ADDR_WIDTH-2:0]});
  assign wr_full        = !wr_room || wr_clearing;
  assign wr_push        = wr_en && !wr_full;
  assign wr_binary_next = wr_binary + {{ADDR_WIDTH{1'b0}}, wr_push};
  assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_gray <= '0;
    end else if (wr_clearing) begin
      wr_gray <= '0;
    end else begin
      wr_gray <= wr_gray_next;
    end
  end

  // A held write half writes the free slot in every cycle with room, so that
  // the slot holds the word before a late enable can publish it.
  assign wr_store = WR_HOLD ? wr_room : wr_push;

  always_ff @(posedge wr_clk) begin
    if (wr_store) begin
      storage[wr_binary[ADDR_WIDTH-1:0]] <= wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------
  assign rd_binary      = gray_to_binary(rd_gray);
  assign rd_valid       = (rd_gray != wr_gray_sync) && rd_run;
  assign rd_pop         = rd_en && rd_valid;
  assign rd_binary_next = rd_binary + {{ADDR_WIDTH{1'b0}}, rd_pop};
  assign rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);
  assign rd_data        = storage[rd_binary[ADDR_WIDTH-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_gray <= '0;
    end else if (rd_zero) begin
      rd_gray <= '0;
    end else begin
      rd_gray <= rd_gray_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear across a reset of the read domain
  // ---------------------------------------------------------------------------
  // A reset of the read domain alone stops the read pointer where it is and
  // marks it stale, so the write half never sees it move before it is
  // cleared itself. The write half clears on wr_clear, the level of that
  // reset in its own domain, or on the stale mark, and stays clear until the
  // mark is gone and the read pointer is seen at zero. The read half zeroes
  // its pointer and drops the mark only once it sees the clear. Each step
  // waits for the other side's synchronized answer, so the order holds
  // however short the reset, whatever the clock ratio and in whatever order
  // the two resets are released. The sent write pointer is cleared at once
  // by that reset, so the read half never takes a write pointer from before
  // it.
  if (RD_HANDSHAKE) begin : g_handshake
    logic clearing;
    logic clearing_sync;
    logic read_stale;
    logic read_stale_sync;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        clearing <= 1'b0;
      end else begin
        clearing <= wr_clear || read_stale_sync || (clearing && (rd_gray_sync != '0));
      end
    end

    assign wr_clearing = wr_clear || clearing;

    always_ff @(posedge wr_clk or negedge wr_sent_rst_n) begin
      if (!wr_sent_rst_n) begin
        wr_gray_sent <= '0;
      end else if (wr_clearing) begin
        wr_gray_sent <= '0;
      end else begin
        wr_gray_sent <= wr_gray_next;
      end
    end

    mss_sync_bit u_read_stale_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (read_stale),
      .q     (read_stale_sync)
    );

    mss_sync_bit u_clearing_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (clearing),
      .q     (clearing_sync)
    );

    always_ff @(posedge rd_clk or negedge rd_hold_n) begin
      if (!rd_hold_n) begin
        read_stale <= 1'b1;
        rd_run     <= 1'b0;
      end else begin
        read_stale <= read_stale && !clearing_sync;
        rd_run     <= !read_stale && !clearing_sync;
      end
    end

    assign rd_zero = read_stale && clearing_sync;
  end else begin : g_direct
    assign wr_clearing  = 1'b0;
    assign wr_gray_sent = wr_gray;
    assign rd_run       = 1'b1;
    assign rd_zero      = 1'b0;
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
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_sync[bit_index])
    );
  end

endmodule
