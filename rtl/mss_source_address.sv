// ============================================================================
// mss_source_address.sv : waveform addressing, buffer reads and burst control
// ============================================================================

module mss_source_address (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_link_n,
  input  logic        abort,

  // Burst
  input  logic        src_start,
  input  logic [15:0] src_start_index,
  input  logic [25:0] cfg_src_start,
  input  logic [16:0] cfg_src_step,
  input  logic [15:0] cfg_src_len,
  output logic        src_idle,
  output logic        src_waiting,
  output logic        src_first_write,
  output logic        src_burst_done,

  // Bus access on port 0
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [8:0]  bus_addr,
  output logic        bus_ack,

  // Waveform buffer
  output logic        p0_select,
  output logic        p0_write,
  output logic [8:0]  p0_addr,
  input  logic [15:0] p0_rdata_upper,
  output logic        p1_select,
  output logic [8:0]  p1_addr,
  input  logic [31:0] p1_rdata,

  // Interpolator
  output logic        advance,
  output logic [15:0] fraction,
  output logic [15:0] left_point,
  output logic [15:0] right_point,

  // Source FIFO
  output logic        fifo_write,
  output logic [15:0] fifo_index,
  input  logic        fifo_full
);

  // Waiting burst
  logic        waiting_valid;
  logic [25:0] waiting_address;
  logic [15:0] waiting_length;
  logic [16:0] waiting_step;
  logic [15:0] waiting_index;
  logic [8:0]  waiting_start_word;

  // Front stage
  logic        front_valid;
  logic        front_first;
  logic        front_new_word;
  logic [25:0] front_address;
  logic [15:0] words_left;
  logic [16:0] step;
  logic [15:0] front_index;
  logic [8:0]  start_word;
  logic        front_move;
  logic        front_free;
  logic        front_odd;
  logic        front_last;
  logic        start_to_front;
  logic        start_to_waiting;
  logic        waiting_to_front;
  logic        front_load;
  logic [9:0]  start_point_next;
  logic [25:0] start_address;
  logic [25:0] load_address;
  logic [15:0] load_length;
  logic [16:0] load_step;
  logic [15:0] load_index;
  logic [8:0]  load_start_word;
  logic [25:0] next_address;
  logic [15:0] words_left_next;
  logic [15:0] front_index_next;

  // Access, data, reduce and result stages
  logic        access_valid;
  logic        access_first;
  logic        access_last;
  logic        access_odd;
  logic [15:0] access_fraction;
  logic [15:0] access_index;
  logic        data_valid;
  logic        data_first;
  logic        data_last;
  logic        data_odd;
  logic [15:0] data_index;
  logic        reduce_valid;
  logic        reduce_first;
  logic        reduce_last;
  logic [15:0] reduce_index;
  logic        result_valid;
  logic        result_first;
  logic        result_last;
  logic        push;

  // Words held for the data stage
  logic        read_landing;
  logic        start_landing;
  logic        start_landed;
  logic        start_direct;
  logic [15:0] previous_upper;
  logic        hold_valid;
  logic [15:0] hold_left;
  logic [15:0] hold_right;
  logic [15:0] odd_left;

  // Bus port
  logic        start_read;
  logic        bus_read_pending;
  logic        bus_busy;
  logic        bus_same_word;
  logic        bus_go;
  logic        out_of_reset;

  // ---------------------------------------------------------------------------
  // Pipeline flow
  // ---------------------------------------------------------------------------
  // Every stage moves together, and only while the result stage can write.
  assign advance    = !(result_valid && fifo_full);
  assign front_move = front_valid && advance;
  assign push       = result_valid && !fifo_full && !abort;

  // ---------------------------------------------------------------------------
  // Burst hand-over
  // ---------------------------------------------------------------------------
  // The take of a trigger reaches the front stage two edges after src_idle, so
  // src_idle rises while the front stage still holds two addresses. A start
  // that finds the last address stalled waits in the waiting burst, and the
  // next burst follows the last address without a gap either way.
  assign src_idle    = !waiting_valid && (!front_valid || (words_left[15:1] == 15'd0));
  assign src_waiting = waiting_valid;

  assign front_free       = !front_valid || (front_move && front_last);
  assign start_to_front   = src_start && front_free;
  assign start_to_waiting = src_start && !front_free;
  assign waiting_to_front = waiting_valid && front_free;
  assign front_load       = start_to_front || waiting_to_front;

  // ---------------------------------------------------------------------------
  // Point address
  // ---------------------------------------------------------------------------
  // The address is kept one point ahead (A + 2^16), so bits 25:17 name the
  // word that holds point i + 1 and bit 16 is clear for an odd point i.
  assign front_odd  = !front_address[16];
  assign front_last = (words_left == 16'd0);

  mss_prefix_adder #(
    .WIDTH (10)
  ) u_start_point (
    .a         (cfg_src_start[25:16]),
    .b         (10'd0),
    .carry_in  (1'b1),
    .sum       (start_point_next),
    /* verilator lint_off PINCONNECTEMPTY */
    .carry_out ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign start_address = {start_point_next, cfg_src_start[15:0]};

  mss_prefix_adder #(
    .WIDTH (26)
  ) u_address (
    .a         (front_address),
    .b         ({9'd0, step}),
    .carry_in  (1'b0),
    .sum       (next_address),
    /* verilator lint_off PINCONNECTEMPTY */
    .carry_out ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  mss_prefix_adder #(
    .WIDTH (16)
  ) u_words_left (
    .a         (words_left),
    .b         (16'hffff),
    .carry_in  (1'b0),
    .sum       (words_left_next),
    /* verilator lint_off PINCONNECTEMPTY */
    .carry_out ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  mss_prefix_adder #(
    .WIDTH (16)
  ) u_front_index (
    .a         (front_index),
    .b         (16'd0),
    .carry_in  (1'b1),
    .sum       (front_index_next),
    /* verilator lint_off PINCONNECTEMPTY */
    .carry_out ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Waiting burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else if (abort) begin
      waiting_valid <= 1'b0;
    end else if (start_to_waiting) begin
      waiting_valid <= 1'b1;
    end else if (waiting_to_front) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_to_waiting) begin
      waiting_address    <= start_address;
      waiting_length     <= cfg_src_len;
      waiting_step       <= cfg_src_step;
      waiting_index      <= src_start_index;
      waiting_start_word <= cfg_src_start[25:17];
    end
  end

  // Front stage
  assign load_address    = waiting_valid ? waiting_address    : start_address;
  assign load_length     = waiting_valid ? waiting_length     : cfg_src_len;
  assign load_step       = waiting_valid ? waiting_step       : cfg_src_step;
  assign load_index      = waiting_valid ? waiting_index      : src_start_index;
  assign load_start_word = waiting_valid ? waiting_start_word : cfg_src_start[25:17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_first <= 1'b0;
    end else if (abort) begin
      front_valid <= 1'b0;
      front_first <= 1'b0;
    end else if (front_load) begin
      front_valid <= 1'b1;
      front_first <= 1'b1;
    end else if (front_move) begin
      front_valid <= !front_last;
      front_first <= 1'b0;
    end
  end

  // The step is below 2.0, so the next point needs at most one new word. It
  // does exactly when the add carries into bit 17.
  always_ff @(posedge clk) begin
    if (front_load) begin
      front_address  <= load_address;
      front_new_word <= 1'b1;
      words_left     <= load_length;
      step           <= load_step;
      front_index    <= load_index;
      start_word     <= load_start_word;
    end else if (front_move) begin
      front_address  <= next_address;
      front_new_word <= next_address[17] ^ front_address[17];
      words_left     <= words_left_next;
      front_index    <= front_index_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer reads
  // ---------------------------------------------------------------------------
  // Port 1 reads the word of point i + 1 whenever it changes. An odd first
  // point also needs the word below it, which port 0 reads in the same cycle.
  assign p1_select  = front_move && front_new_word && out_of_reset;
  assign p1_addr    = front_address[25:17];
  assign start_read = front_move && front_first && front_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_landing  <= 1'b0;
      start_landing <= 1'b0;
      start_landed  <= 1'b0;
      start_direct  <= 1'b0;
    end else begin
      read_landing  <= p1_select;
      start_landing <= start_read;
      start_landed  <= start_landing;
      start_direct  <= start_landing && advance;
    end
  end

  // ---------------------------------------------------------------------------
  // Bus access on port 0
  // ---------------------------------------------------------------------------
  // A bus write to the word that port 1 reads in this cycle waits one cycle,
  // so the burst reads the old word and the ports never meet on one word.
  // The bridge keeps a request across the vector reset, so the start also
  // needs a register that the reset clears. Port 0 is then only deselected
  // at the assertion and selected again after the release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  assign bus_busy      = bus_read_pending || bus_ack;
  assign bus_same_word = p1_select && (bus_addr == p1_addr);
  assign bus_go        = bus_req && !bus_busy && !start_read && !(bus_write && bus_same_word) && out_of_reset;

  assign p0_select = start_read || bus_go;
  assign p0_write  = bus_go && bus_write;
  assign p0_addr   = start_read ? start_word : bus_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_read_pending <= 1'b0;
    end else begin
      bus_read_pending <= bus_go && !bus_write;
    end
  end

  // The answer to the bridge comes from a register that the vector reset
  // does not clear, so the bridge never samples a level that the assertion
  // changes between edges. The bridge confirms it against its reset level.
  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      bus_ack <= 1'b0;
    end else begin
      bus_ack <= (bus_go && bus_write) || bus_read_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage valid flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
      reduce_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (abort) begin
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
      reduce_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (advance) begin
      access_valid <= front_valid;
      data_valid   <= access_valid;
      reduce_valid <= data_valid;
      result_valid <= reduce_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      access_first    <= front_first;
      access_last     <= front_last;
      access_odd      <= front_odd;
      access_fraction <= front_address[15:0];
      access_index    <= front_index;
      data_first      <= access_first;
      data_last       <= access_last;
      data_odd        <= access_odd;
      data_index      <= access_index;
      fraction        <= access_fraction;
      reduce_first    <= data_first;
      reduce_last     <= data_last;
      reduce_index    <= data_index;
      result_first    <= reduce_first;
      result_last     <= reduce_last;
      fifo_index      <= reduce_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Point selection
  // ---------------------------------------------------------------------------
  // The newest word sits in the port 1 data register, and the upper half of
  // the word before it is kept. At a burst start the word before it is the
  // port 0 word, which is taken one cycle after it lands unless a second
  // port 1 word has landed by then.
  always_ff @(posedge clk) begin
    if (read_landing) begin
      previous_upper <= p1_rdata[31:16];
    end else if (start_landed) begin
      previous_upper <= p0_rdata_upper;
    end
  end

  // The port 0 register keeps the start word for one cycle only, because a
  // bus read may follow the start read. An odd first point that enters the
  // data stage in that cycle takes it from there, and a later one from
  // previous_upper, which takes no other word until the pipeline moves. A
  // word that lands while the point waits in the data stage is caught by
  // the hold registers below.
  assign odd_left = start_direct ? p0_rdata_upper : previous_upper;

  // A read started in the last moving cycle still lands while the pipeline
  // stalls, so the points of the waiting data stage are kept aside until it
  // moves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (advance || abort) begin
      hold_valid <= 1'b0;
    end else if (read_landing && data_valid) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && read_landing) begin
      hold_left  <= left_point;
      hold_right <= right_point;
    end
  end

  assign left_point  = hold_valid ? hold_left  : (data_odd ? odd_left        : p1_rdata[15:0]);
  assign right_point = hold_valid ? hold_right : (data_odd ? p1_rdata[15:0]  : p1_rdata[31:16]);

  // ---------------------------------------------------------------------------
  // Source FIFO write
  // ---------------------------------------------------------------------------
  assign fifo_write      = result_valid && !abort;
  assign src_first_write = push && result_first;
  assign src_burst_done  = push && result_last;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  start_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n) src_start |-> src_idle
  );

  one_waiting_burst : assert property (
    @(posedge clk) disable iff (!rst_n) src_start |-> !waiting_valid
  );

  single_landing_in_stall : assert property (
    @(posedge clk) disable iff (!rst_n) hold_valid |-> !read_landing
  );

  start_direct_first_point : assert property (
    @(posedge clk) disable iff (!rst_n) start_direct |-> data_first && data_odd && start_landed
  );

  start_word_kept : assert property (
    @(posedge clk) disable iff (!rst_n)
    data_valid && data_first && data_odd && !advance && !abort && !hold_valid && !start_direct && !read_landing
    |=> $stable(previous_upper)
  );

endmodule
