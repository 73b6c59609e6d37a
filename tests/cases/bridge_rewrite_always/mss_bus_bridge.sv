// ============================================================================
// mss_bus_bridge.sv : bridge that always rewrites an overtaken write
// ============================================================================

module mss_bus_bridge (
  // Fabric half
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        rst_link_ahb_n,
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
  input  logic        rst_link_vec_n,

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

  logic        target_status;
  logic        target_capture;
  logic        target_wave;
  logic        bridge_select;

  logic        state_ready;
  logic        state_waiting;
  logic        state_pending;
  logic        state_done;
  logic        state_error_first;
  logic        state_error_second;
  logic        accept;
  logic        start;
  logic        launch;
  logic        answer_seen;

  logic        request;
  logic        request_sync;
  logic        outstanding;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        answer_error;
  logic        answer_error_next;

  logic        held_write;
  logic        held_status;
  logic        held_capture;
  logic [8:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] ahb_rdata;
  logic [31:0] vec_rdata;

  logic        vec_resetting;
  logic        pending;
  logic        take;
  logic        drop;
  logic        issue;
  logic        buffer_busy;
  logic        buffer_serving;
  logic        buffer_finish;
  logic        withdraw;
  logic        buffer_acked;
  logic [2:0]  confirm;
  logic        confirming;
  logic        overtaken;
  logic        confirmed;
  logic        recheck;
  logic        verifying;
  logic        verify_done;
  logic        verify_miss;
  logic        raise_capture;
  logic        raise_wave;
  logic [2:0]  status_confirm;
  logic        status_finish;
  logic        answer;
  logic        copy_write;
  logic        copy_capture;
  logic [8:0]  copy_addr;
  logic [31:0] copy_wdata;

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
  // The vector half decides every outcome, so this half only waits for the
  // answer. An access that finds an older request unanswered, as after a
  // fabric reset, waits for it first. state_ready is cleared by the reset, so
  // start only falls when rst_ahb_n asserts.
  assign accept      = state_ready && bridge_select;
  assign outstanding = request != acknowledge_sync;
  assign start       = (accept || state_waiting) && !outstanding;
  assign answer_seen = state_pending && !outstanding && !launch;

  always_ff @(posedge clk_ahb or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      state_ready        <= 1'b0;
      state_waiting      <= 1'b0;
      launch             <= 1'b0;
      state_pending      <= 1'b0;
      state_done         <= 1'b0;
      state_error_first  <= 1'b0;
      state_error_second <= 1'b0;
    end else begin
      state_waiting      <= (accept || state_waiting) && outstanding;
      launch             <= start;
      state_pending      <= start || (state_pending && (outstanding || launch));
      state_done         <= answer_seen && !answer_error;
      state_error_first  <= answer_seen && answer_error;
      state_error_second <= state_error_first;
      state_ready        <= !((accept || state_waiting || state_pending) || state_error_first);
    end
  end

  assign resp_wait    = accept || state_waiting || state_pending || state_error_first;
  assign resp_error   = state_error_first || state_error_second;
  assign bridge_rdata = (state_done && !held_write) ? ahb_rdata : 32'd0;

  // ---------------------------------------------------------------------------
  // Fabric half, handshake and payload
  // ---------------------------------------------------------------------------
  // The toggles are cleared only while both domains are in reset, so a reset
  // of either domain alone never makes a request or an answer appear. The
  // request toggles one edge after the payload is loaded, so a fabric reset
  // asserted at any moment cannot send a request with a part-loaded payload.
  always_ff @(posedge clk_ahb or negedge rst_link_ahb_n) begin
    if (!rst_link_ahb_n) begin
      request <= 1'b0;
    end else begin
      request <= request ^ launch;
    end
  end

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
    if (answer_seen) begin
      ahb_rdata <= vec_rdata;
    end
  end

  mss_sync_bit u_acknowledge_sync (
    .clk   (clk_ahb),
    .rst_n (rst_link_ahb_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Vector half, request and reset level
  // ---------------------------------------------------------------------------
  mss_sync_bit u_request_sync (
    .clk   (clk_vec),
    .rst_n (rst_link_vec_n),
    .d     (request),
    .q     (request_sync)
  );

  // The vector reset as a level on clk_vec edges. It rises at most three
  // edges after the reset reaches the channel.
  mss_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_reset_level (
    .clk   (clk_vec),
    .rst_n (rst_link_vec_n),
    .d     (!rst_vec_n),
    .q     (vec_resetting)
  );

  // ---------------------------------------------------------------------------
  // Vector half, access and answer
  // ---------------------------------------------------------------------------
  // Every request taken is answered, with answer_error set for a dropped one.
  // A request taken while the reset level is high is dropped. A status access
  // is answered three edges after it is made, so a reset that could have
  // disturbed it is seen by then and the answer is ERROR. A buffer access that
  // the reset level overtakes is withdrawn if it is a read and kept until the
  // buffer takes it if it is a write, which is answered OKAY at once.
  //
  // A buffer's answer is a register that the vector reset does not clear,
  // but an assertion just before the edge that loads it can stop the port
  // access and still let it load. The reset level rises within three edges
  // of that, so each answer is confirmed for three cycles. A read that the
  // level overtakes in that time is withdrawn. A write may or may not have
  // been made, so once the vector domain is out of reset its word is read
  // back, and written again only when it differs.
  assign buffer_busy   = cap_bus_req || wave_bus_req;
  assign buffer_acked  = (cap_bus_req && cap_bus_ack) || (wave_bus_req && wave_bus_ack);
  assign confirming    = confirm != 3'd0;
  assign overtaken     = confirming && vec_resetting;
  assign confirmed     = confirm[2] && !vec_resetting;
  assign recheck       = overtaken && copy_write;
  assign verify_done   = confirmed && verifying;
  assign verify_miss   = verify_done && (vec_rdata != copy_wdata);
  assign raise_capture = copy_capture && (recheck || verify_done);
  assign raise_wave    = !copy_capture && (recheck || verify_done);
  assign pending       = request_sync != acknowledge;
  assign take          = pending && !buffer_serving && (status_confirm == 3'd0) && !confirming &&
                         (vec_resetting || !buffer_busy);
  assign drop          = take && vec_resetting;
  assign status_access = take && !vec_resetting && held_status;
  assign issue         = take && !vec_resetting && !held_status;

  assign status_finish = status_confirm[2];
  assign buffer_finish = buffer_serving && ((buffer_busy && vec_resetting) || overtaken || confirmed);
  assign withdraw      = buffer_finish && !copy_write && (buffer_busy || overtaken);
  assign answer        = drop || status_finish || buffer_finish;

  assign answer_error_next = drop || (status_finish && vec_resetting) || withdraw;

  always_ff @(posedge clk_vec or negedge rst_link_vec_n) begin
    if (!rst_link_vec_n) begin
      acknowledge    <= 1'b0;
      answer_error   <= 1'b0;
      status_confirm <= 3'd0;
      confirm        <= 3'd0;
      verifying      <= 1'b0;
      buffer_serving <= 1'b0;
      cap_bus_req    <= 1'b0;
      wave_bus_req   <= 1'b0;
    end else begin
      acknowledge    <= acknowledge ^ answer;
      if (answer) begin
        answer_error <= answer_error_next;
      end
      status_confirm <= {status_confirm[1:0], status_access};
      confirm        <= overtaken ? 3'd0 : {confirm[1:0], buffer_acked};
      verifying      <= recheck || (verifying && !verify_done);
      buffer_serving <= issue || (buffer_serving && !buffer_finish);
      cap_bus_req    <= (issue && held_capture) || raise_capture || (cap_bus_req && !cap_bus_ack && !withdraw);
      wave_bus_req   <= (issue && !held_capture) || raise_wave || (wave_bus_req && !wave_bus_ack && !withdraw);
    end
  end

  // Buffer access copy, so that a write kept across the reset does not
  // depend on the fabric half
  always_ff @(posedge clk_vec) begin
    if (issue) begin
      copy_write   <= held_write;
      copy_capture <= held_capture;
      copy_addr    <= held_addr;
      copy_wdata   <= held_wdata;
    end
  end

  // Read data, loaded while a buffer request is up, so the word of the
  // acknowledge cycle is kept
  always_ff @(posedge clk_vec) begin
    if (status_access) begin
      vec_rdata <= status_rdata;
    end else if (cap_bus_req) begin
      vec_rdata <= cap_bus_rdata;
    end else if (wave_bus_req) begin
      vec_rdata <= wave_bus_rdata;
    end
  end

  // Status access takes the held payload in the cycle it is taken
  assign status_write   = held_write;
  assign status_addr    = held_addr[2:0];
  assign status_wdata   = held_wdata;
  assign cap_bus_write  = copy_write && !verifying;
  assign cap_bus_addr   = copy_addr;
  assign cap_bus_wdata  = copy_wdata;
  assign wave_bus_write = copy_write && !verifying;
  assign wave_bus_addr  = copy_addr;
  assign wave_bus_wdata = copy_wdata;

endmodule
