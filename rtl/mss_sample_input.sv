// ============================================================================
// mss_sample_input.sv : ADC input register and sample index
// ============================================================================

module mss_sample_input (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        rst_fifo_n,
  input  logic [15:0] adc_data,
  input  logic        adc_valid,
  output logic [15:0] smp_index,
  output logic        word_write,
  output logic [32:0] word_data
);

  logic [15:0] sample;
  logic        sample_valid;
  logic [15:0] sample_index;
  logic [15:0] index_carry;
  logic        sample_loaded;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_smp) begin
    sample       <= adc_data;
    sample_valid <= adc_valid;
    sample_index <= smp_index;
  end

  // ---------------------------------------------------------------------------
  // Sample index
  // ---------------------------------------------------------------------------
  // carry into each bit
  always_comb begin
    index_carry = {smp_index[14:0], 1'b1};
    for (int level = 0; level < 4; level++) begin
      index_carry = index_carry & ~(~index_carry << (1 << level));
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_index <= '0;
    end else begin
      smp_index <= smp_index ^ index_carry;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture FIFO word
  // ---------------------------------------------------------------------------
  // The input register holds no sample yet on the first edge out of reset
  always_ff @(posedge clk_smp or negedge rst_fifo_n) begin
    if (!rst_fifo_n) begin
      sample_loaded <= 1'b0;
    end else begin
      sample_loaded <= 1'b1;
    end
  end

  assign word_write = sample_loaded;
  assign word_data  = {sample_valid, sample_index, sample};

endmodule
