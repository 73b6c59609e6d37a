// ============================================================================
// mss_config_regs.sv : channel configuration registers, fabric domain
// ============================================================================

module mss_config_regs
  import mss_pkg::*;
(
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,

  // Decoded data phase
  input  logic        dp_select,
  input  logic        dp_write,
  // Word transfers only, so the byte lane bits are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] dp_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] config_rdata,

  // Register values
  output logic        config_written,
  output logic [47:0] config_ratio,
  output logic [15:0] config_lead,
  output logic [15:0] config_gain,
  output logic [15:0] config_offset,
  output logic [8:0]  config_cap_len,
  output logic [25:0] config_src_start,
  output logic [16:0] config_src_step,
  output logic [15:0] config_src_len
);

  logic       config_access;
  logic       write_enable;
  logic [9:0] offset;

  // ---------------------------------------------------------------------------
  // Register decode
  // ---------------------------------------------------------------------------
  assign offset         = {dp_addr[9:2], 2'b00};
  assign config_access  = dp_select && (dp_addr[12:8] == 5'd0);
  assign write_enable   = config_access && dp_write && ahb_hready;
  assign config_written = write_enable;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_ahb or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      config_ratio     <= 48'd0;
      config_lead      <= 16'd0;
      config_gain      <= 16'h4000;
      config_offset    <= 16'd0;
      config_cap_len   <= 9'h1ff;
      config_src_start <= 26'd0;
      config_src_step  <= 17'h10000;
      config_src_len   <= 16'h03ff;
    end else if (write_enable) begin
      case (offset)
        REG_RATIO_FRAC: config_ratio[31:0]  <= ahb_hwdata;
        REG_RATIO_INT:  config_ratio[47:32] <= ahb_hwdata[15:0];
        REG_LEAD:       config_lead         <= ahb_hwdata[15:0];
        REG_GAIN:       config_gain         <= ahb_hwdata[15:0];
        REG_OFFSET:     config_offset       <= ahb_hwdata[15:0];
        REG_CAP_LEN:    config_cap_len      <= ahb_hwdata[8:0];
        REG_SRC_START:  config_src_start    <= ahb_hwdata[25:0];
        REG_SRC_STEP:   config_src_step     <= ahb_hwdata[16:0];
        REG_SRC_LEN:    config_src_len      <= ahb_hwdata[15:0];
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read data, zero unless a configuration read is in its data phase
  // ---------------------------------------------------------------------------
  always_comb begin
    config_rdata = 32'd0;
    if (config_access && !dp_write) begin
      case (offset)
        REG_RATIO_FRAC: config_rdata = config_ratio[31:0];
        REG_RATIO_INT:  config_rdata = {16'd0, config_ratio[47:32]};
        REG_LEAD:       config_rdata = {16'd0, config_lead};
        REG_GAIN:       config_rdata = {16'd0, config_gain};
        REG_OFFSET:     config_rdata = {16'd0, config_offset};
        REG_CAP_LEN:    config_rdata = {23'd0, config_cap_len};
        REG_SRC_START:  config_rdata = {6'd0, config_src_start};
        REG_SRC_STEP:   config_rdata = {15'd0, config_src_step};
        REG_SRC_LEN:    config_rdata = {16'd0, config_src_len};
        default:        config_rdata = 32'd0;
      endcase
    end
  end

endmodule
