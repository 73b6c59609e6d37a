// ============================================================================
// mss_ahb_decoder.sv : AHB-Lite address decode and response merge
// ============================================================================

module mss_ahb_decoder
  import mss_pkg::*;
#(
  parameter int CHANNELS = 6
) (
  input  logic                       clk_ahb,
  input  logic                       rst_ahb_n,

  // Address phase
  input  logic                       ahb_hsel,
  input  logic [15:0]                ahb_haddr,
  // NONSEQ and SEQ are told from IDLE and BUSY by bit 1 alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                 ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic                       ahb_hready,

  // Data phase to the channels
  output logic [CHANNELS-1:0]        dp_select,
  output logic                       dp_write,
  output logic [12:0]                dp_addr,

  // Channel responses
  input  logic [CHANNELS-1:0][31:0]  resp_rdata,
  input  logic [CHANNELS-1:0]        resp_wait,
  input  logic [CHANNELS-1:0]        resp_error,

  // Response to the manager
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp
);

  localparam logic [2:0] ID_SLOT = 3'd7;

  logic        transfer;
  logic [2:0]  slot;
  // verilator lint_off UNUSEDSIGNAL
  // Byte lanes are not decoded, only word transfers are mapped
  logic [12:0] offset;
  // verilator lint_on UNUSEDSIGNAL
  logic [12:2] dp_word;
  logic        word_size;
  logic        register_aperture;
  logic        config_mapped;
  logic        status_mapped;
  logic        buffer_mapped;
  logic        channel_slot;
  logic        id_slot;
  logic        channel_target;
  logic        unmapped;

  logic        error_first;
  logic        error_second;
  logic        id_block_read;
  logic        id_channels_read;
  logic [31:0] own_rdata;
  logic [31:0] channel_rdata;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  assign transfer          = ahb_hsel && ahb_htrans[1];
  assign slot              = ahb_haddr[15:13];
  assign offset            = ahb_haddr[12:0];
  assign word_size         = ahb_hsize == 3'b010;
  assign register_aperture = offset[12:10] == 3'b000;
  assign config_mapped     = register_aperture && (offset[9:8] == 2'b00) && (offset[7:2] <= REG_SRC_LEN[7:2]);
  assign status_mapped     = register_aperture && (offset[9:5] == REG_STATUS[9:5]);
  assign buffer_mapped     = (offset[12:11] == 2'b01) || (offset[12:11] == 2'b10);
  assign channel_slot      = 32'(slot) < CHANNELS;
  assign id_slot           = slot == ID_SLOT;
  assign channel_target    = channel_slot && (config_mapped || status_mapped || buffer_mapped);
  assign unmapped          = !word_size
                          || (channel_slot && !register_aperture && !buffer_mapped)
                          || (id_slot && !register_aperture)
                          || (!channel_slot && !id_slot);

  // ---------------------------------------------------------------------------
  // Address phase register
  // ---------------------------------------------------------------------------
  // The first ERROR cycle holds ahb_hready low, so it clears itself on the
  // next edge and hands over to the second cycle.
  always_ff @(posedge clk_ahb or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      dp_select        <= '0;
      id_block_read    <= 1'b0;
      id_channels_read <= 1'b0;
      error_first      <= 1'b0;
      error_second     <= 1'b0;
    end else begin
      if (ahb_hready) begin
        for (int c = 0; c < CHANNELS; c++) begin
          dp_select[c] <= transfer && !unmapped && channel_target && (32'(slot) == c);
        end
        id_block_read    <= transfer && !unmapped && !ahb_hwrite && id_slot && (offset[12:2] == 11'd0);
        id_channels_read <= transfer && !unmapped && !ahb_hwrite && id_slot && (offset[12:2] == 11'd1);
        error_first      <= transfer && unmapped;
      end else begin
        error_first      <= 1'b0;
      end
      error_second <= error_first;
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (ahb_hready) begin
      dp_write <= ahb_hwrite;
      dp_word  <= offset[12:2];
    end
  end

  // Only word transfers reach the channels
  assign dp_addr = {dp_word, 2'b00};

  // ---------------------------------------------------------------------------
  // Response merge
  // ---------------------------------------------------------------------------
  always_comb begin
    channel_rdata = 32'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_rdata = channel_rdata | resp_rdata[c];
    end
  end

  assign own_rdata = ({32{id_block_read}} & BLOCK_ID)
                   | ({32{id_channels_read}} & 32'(CHANNELS));

  assign ahb_hrdata    = own_rdata | channel_rdata;
  assign ahb_hreadyout = !error_first && !(|resp_wait);
  assign ahb_hresp     = error_first || error_second || (|resp_error);

endmodule
