// ============================================================================
// mss_bus_bridge.sv : fabric to vector bridge for status and buffers
// ============================================================================

module mss_bus_bridge (
  // Fabric half
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        rst_vec_ahb_n,
  input  logic        dp_select,
  input  logic        dp_write,
  // Word transfers only, so the byte lane bits are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] dp_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] bridge_rdata,
  output logic        resp_wait,
  output logic        resp_error,

  // Vector half
  input  logic        clk_vec,
  input  logic        rst_vec_n,
  input  logic        rst_ahb_vec_n,

  output logic        status_access,
  output logic        status_write,
  output logic [2:0]  status_addr,
  output logic [31:0] status_wdata,
  input  logic [31:0] status_rdata,

  output logic        cap_bus_req,
  output logic        cap_bus_write,
  output logic [8:0]  cap_bus_addr,
  output logic [31:0] cap_bus_wdata,
  input  logic        cap_bus_ack,
  input  logic [31:0] cap_bus_rdata,

  output logic        wave_bus_req,
  output logic        wave_bus_write,
  output logic [8:0]  wave_bus_addr,
  output logic [31:0] wave_bus_wdata,
  input  logic        wave_bus_ack,
  input  logic [31:0] wave_bus_rdata
);

  logic        pair_ahb_rst_n;
  logic        pair_vec_rst_n;

  logic        target_status;
  logic        target_capture;
  logic        target_wave;
  logic        bridge_select;

  logic        state_pending;
  logic        state_done;
  logic        state_error_first;
  logic        state_error_second;
  logic        state_idle;
  logic        start;
  logic        vec_in_reset;

  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        acknowledge_event;
  logic        request_sync;

  logic        held_write;
  logic        held_status;
  logic        held_capture;
  logic [8:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] ahb_rdata;
  logic [31:0] vec_rdata;

  logic        vec_new;
  logic        buffer_busy;
  logic        buffer_ack;

  assign pair_ahb_rst_n = rst_ahb_n && rst_vec_ahb_n;
  assign pair_vec_rst_n = rst_vec_n && rst_ahb_vec_n;

  // ---------------------------------------------------------------------------
  // Target decode
  // ---------------------------------------------------------------------------
  assign target_status  = dp_addr[12:5] == 8'b0000_1000;
  assign target_capture = dp_addr[12:11] == 2'b01;
  assign target_wave    = dp_addr[12:11] == 2'b10;
  assign bridge_select  = dp_select && (target_status || target_capture || target_wave);

  // ---------------------------------------------------------------------------
  // Fabric half, response sequence
  // ---------------------------------------------------------------------------
  // The first data-phase cycle is always a wait state, and the launch or the
  // ERROR is decided at its end. Only the error flop samples the vector reset
  // level, and it takes priority over the others, so an assertion that lands
  // on a clock edge cannot leave the sequence half in one state.
  assign vec_in_reset = !rst_vec_ahb_n;
  assign state_idle   = !state_pending && !state_done && !state_error_first && !state_error_second;
  assign start        = state_idle && bridge_select;

  always_ff @(posedge clk_ahb or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      state_pending      <= 1'b0;
      state_done         <= 1'b0;
      state_error_first  <= 1'b0;
      state_error_second <= 1'b0;
    end else begin
      state_pending      <= (start || (state_pending && !acknowledge_event)) && !state_error_first;
      state_done         <= state_pending && acknowledge_event && !state_error_first;
      state_error_first  <= (start || state_pending) && vec_in_reset && !state_error_first;
      state_error_second <= state_error_first;
    end
  end

  assign resp_wait    = start || state_pending || state_error_first;
  assign resp_error   = state_error_first || state_error_second;
  assign bridge_rdata = (state_done && !held_write && !state_error_first) ? ahb_rdata : 32'd0;

  // ---------------------------------------------------------------------------
  // Fabric half, handshake and payload
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_ahb or negedge pair_ahb_rst_n) begin
    if (!pair_ahb_rst_n) begin
      request          <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      request          <= request ^ start;
      acknowledge_seen <= acknowledge_sync;
    end
  end

  assign acknowledge_event = acknowledge_sync != acknowledge_seen;

  always_ff @(posedge clk_ahb) begin
    if (start) begin
      held_write   <= dp_write;
      held_status  <= target_status;
      held_capture <= target_capture;
      held_addr    <= dp_addr[10:2];
      held_wdata   <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (state_pending && acknowledge_event) begin
      ahb_rdata <= vec_rdata;
    end
  end

  mss_sync_bit u_acknowledge_sync (
    .clk   (clk_ahb),
    .rst_n (pair_ahb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Vector half
  // ---------------------------------------------------------------------------
  mss_sync_bit u_request_sync (
    .clk   (clk_vec),
    .rst_n (pair_vec_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign buffer_busy   = cap_bus_req || wave_bus_req;
  assign buffer_ack    = (cap_bus_req && cap_bus_ack) || (wave_bus_req && wave_bus_ack);
  assign vec_new       = (request_sync != acknowledge) && !buffer_busy;
  assign status_access = vec_new && held_status;

  always_ff @(posedge clk_vec or negedge pair_vec_rst_n) begin
    if (!pair_vec_rst_n) begin
      acknowledge  <= 1'b0;
      cap_bus_req  <= 1'b0;
      wave_bus_req <= 1'b0;
    end else begin
      acknowledge  <= acknowledge ^ (status_access || buffer_ack);
      cap_bus_req  <= (cap_bus_req && !cap_bus_ack) || (vec_new && !held_status && held_capture);
      wave_bus_req <= (wave_bus_req && !wave_bus_ack) || (vec_new && !held_status && !held_capture);
    end
  end

  // Read data, held until the next access
  always_ff @(posedge clk_vec) begin
    if (status_access) begin
      vec_rdata <= status_rdata;
    end else if (cap_bus_req && cap_bus_ack) begin
      vec_rdata <= cap_bus_rdata;
    end else if (wave_bus_req && wave_bus_ack) begin
      vec_rdata <= wave_bus_rdata;
    end
  end

  // Held payload, qualified by the requests above
  assign status_write   = held_write;
  assign status_addr    = held_addr[2:0];
  assign status_wdata   = held_wdata;
  assign cap_bus_write  = held_write;
  assign cap_bus_addr   = held_addr;
  assign cap_bus_wdata  = held_wdata;
  assign wave_bus_write = held_write;
  assign wave_bus_addr  = held_addr;
  assign wave_bus_wdata = held_wdata;

endmodule
