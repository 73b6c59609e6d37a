// ============================================================================
// mss_shadow_sync.sv : configuration copy into the vector domain
// ============================================================================

module mss_shadow_sync (
  // Fabric half
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        rst_vec_ahb_n,
  input  logic        rst_link_ahb_n,
  input  logic        config_written,
  input  logic [47:0] config_ratio,
  input  logic [15:0] config_lead,
  input  logic [15:0] config_gain,
  input  logic [15:0] config_offset,
  input  logic [8:0]  config_cap_len,
  input  logic [25:0] config_src_start,
  input  logic [16:0] config_src_step,
  input  logic [15:0] config_src_len,

  // Vector half
  input  logic        clk_vec,
  input  logic        rst_vec_n,
  input  logic        rst_link_vec_n,
  output logic        cfg_loaded,
  output logic [47:0] cfg_ratio,
  output logic [15:0] cfg_lead,
  output logic [15:0] cfg_gain,
  output logic [15:0] cfg_offset,
  output logic [8:0]  cfg_cap_len,
  output logic [25:0] cfg_src_start,
  output logic [16:0] cfg_src_step,
  output logic [15:0] cfg_src_len
);

  logic        ready;
  logic        vec_resetting;
  logic        armed;
  logic        dirty;
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        outstanding;
  logic        launch;
  logic        load;

  logic [47:0] held_ratio;
  logic [15:0] held_lead;
  logic [15:0] held_gain;
  logic [15:0] held_offset;
  logic [8:0]  held_cap_len;
  logic [25:0] held_src_start;
  logic [16:0] held_src_step;
  logic [15:0] held_src_len;

  // ---------------------------------------------------------------------------
  // Fabric half
  // ---------------------------------------------------------------------------
  // The set is marked dirty in the first cycle after a fabric reset and in
  // every cycle in which the vector domain is seen in reset, so each release
  // of either domain reloads the shadow set. The payload is loaded one cycle
  // before its request toggles, so a fabric reset at any moment leaves the
  // toggle and the payload in step.
  mss_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_reset_level (
    .clk   (clk_ahb),
    .rst_n (rst_ahb_n),
    .d     (!rst_vec_ahb_n),
    .q     (vec_resetting)
  );

  assign outstanding = request != acknowledge_sync;
  assign launch      = ready && dirty && !outstanding && !armed;

  always_ff @(posedge clk_ahb or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      ready <= 1'b0;
      dirty <= 1'b0;
      armed <= 1'b0;
    end else begin
      ready <= 1'b1;
      dirty <= config_written || !ready || vec_resetting || (dirty && !launch);
      armed <= launch;
    end
  end

  always_ff @(posedge clk_ahb or negedge rst_link_ahb_n) begin
    if (!rst_link_ahb_n) begin
      request <= 1'b0;
    end else begin
      request <= request ^ armed;
    end
  end

  // Payload, held while the request is outstanding
  always_ff @(posedge clk_ahb) begin
    if (launch) begin
      held_ratio     <= config_ratio;
      held_lead      <= config_lead;
      held_gain      <= config_gain;
      held_offset    <= config_offset;
      held_cap_len   <= config_cap_len;
      held_src_start <= config_src_start;
      held_src_step  <= config_src_step;
      held_src_len   <= config_src_len;
    end
  end

  mss_sync_bit u_acknowledge_sync (
    .clk   (clk_ahb),
    .rst_n (rst_link_ahb_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Vector half
  // ---------------------------------------------------------------------------
  mss_sync_bit u_request_sync (
    .clk   (clk_vec),
    .rst_n (rst_link_vec_n),
    .d     (request),
    .q     (request_sync)
  );

  assign load = request_sync != acknowledge;

  // The vector half answers also while its domain is in reset, and the shadow
  // set then ignores the load.
  always_ff @(posedge clk_vec or negedge rst_link_vec_n) begin
    if (!rst_link_vec_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Shadow set, loaded in one cycle
  always_ff @(posedge clk_vec or negedge rst_vec_n) begin
    if (!rst_vec_n) begin
      cfg_loaded    <= 1'b0;
      cfg_ratio     <= 48'd0;
      cfg_lead      <= 16'd0;
      cfg_gain      <= 16'h4000;
      cfg_offset    <= 16'd0;
      cfg_cap_len   <= 9'h1ff;
      cfg_src_start <= 26'd0;
      cfg_src_step  <= 17'h10000;
      cfg_src_len   <= 16'h03ff;
    end else if (load) begin
      cfg_loaded    <= 1'b1;
      cfg_ratio     <= held_ratio;
      cfg_lead      <= held_lead;
      cfg_gain      <= held_gain;
      cfg_offset    <= held_offset;
      cfg_cap_len   <= held_cap_len;
      cfg_src_start <= held_src_start;
      cfg_src_step  <= held_src_step;
      cfg_src_len   <= held_src_len;
    end
  end

endmodule
