// ============================================================================
// tonale_mss.sv : Tonale-MSS digitizer and source synchronizer top
// ============================================================================

module tonale_mss #(
  parameter int CHANNELS = 6
) (
  // Vector bus, west
  input  logic                     clk_vec,
  input  logic                     rst_vec_n,
  input  logic                     vec_valid,
  input  logic [16*CHANNELS-1:0]   vec_event,
  output logic [CHANNELS-1:0]      vec_busy,
  output logic [CHANNELS-1:0]      vec_done,

  // Converter interface, east
  input  logic                     clk_smp,
  input  logic                     rst_smp_n,
  input  logic [16*CHANNELS-1:0]   cnv_adc_data,
  input  logic [CHANNELS-1:0]      cnv_adc_valid,
  output logic [16*CHANNELS-1:0]   cnv_dac_data,
  output logic [CHANNELS-1:0]      cnv_dac_valid,

  // AHB-Lite subordinate, north
  input  logic                     clk_ahb,
  input  logic                     rst_ahb_n,
  input  logic                     ahb_hsel,
  input  logic [15:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [2:0]               ahb_hburst,
  input  logic [3:0]               ahb_hprot,
  input  logic                     ahb_hmastlock,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,

  // Test, south
  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

endmodule
