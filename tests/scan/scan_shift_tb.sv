// ============================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS  = 16;
  localparam int  PATTERN = 128;
  localparam real HALF    = 20.0;

  // ---------------------------------------------------------------------------
  // Chain lengths in shift cycles
  // ---------------------------------------------------------------------------
  int lengths [CHAINS];
  int longest = 0;

  task automatic read_lengths();
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), lengths[k]) || lengths[k] < 1) begin
        $fatal(1, "scan-sim: FAIL no length for chain %0d", k);
      end
      longest = (lengths[k] > longest) ? lengths[k] : longest;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test clock and controls
  // ---------------------------------------------------------------------------
  // One 25 MHz source drives all three clock ports in shift.
  logic              test_clock = 1'b0;
  logic              scan_mode  = 1'b1;
  logic              scan_en    = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF) test_clock = ~test_clock;

  tonale_mss dut (
    .clk_vec       (test_clock),
    .clk_smp       (test_clock),
    .clk_ahb       (test_clock),
    .rst_vec_n     (1'b1),
    .rst_smp_n     (1'b1),
    .rst_ahb_n     (1'b1),
    .vec_valid     (1'b0),
    .vec_event     ('0),
    .vec_busy      (),
    .vec_done      (),
    .cnv_adc_data  ('0),
    .cnv_adc_valid ('0),
    .cnv_dac_data  (),
    .cnv_dac_valid (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // Inputs change and outputs are read at the falling edge, half a period
  // away from every shift edge. After rising edge n, scan_out[k] holds the
  // bit that entered at edge n - length + 1.
  bit   stream [CHAINS][$];
  logic seen [CHAINS][$];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int failed_chains;

  // Shift count at which the chain output follows its input, for the report
  function automatic string measured_length(int k);
    for (int length = 1; length + PATTERN - 1 <= seen[k].size(); length++) begin
      bit agrees = 1'b1;
      for (int n = length - 1; n < seen[k].size() && agrees; n++) begin
        agrees = (seen[k][n] === stream[k][n - length + 1]);
      end
      if (agrees) begin
        return $sformatf("%0d", length);
      end
    end
    return "none";
  endfunction

  initial begin
    read_lengths();
    for (int k = 0; k < CHAINS; k++) begin
      for (int n = 0; n < longest + PATTERN; n++) begin
        stream[k].push_back(1'($urandom_range(1)));
      end
      mismatches[k] = 0;
      compared[k] = 0;
    end

    @(posedge test_clock);
    #(HALF / 2);
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = stream[k][0];
    end

    for (int n = 0; n < longest + PATTERN - 1; n++) begin
      // scan_in changes where the shift constraints put it, 10 ns after the
      // rising edge, so a falling-edge lockup at a chain head sees the new bit.
      @(posedge test_clock);
      #(HALF / 2);
      for (int k = 0; k < CHAINS; k++) begin
        int first;
        seen[k].push_back(scan_out[k]);
        first = n - lengths[k] + 1;
        if (first >= 0) begin
          compared[k]++;
          if (scan_out[k] !== stream[k][first]) begin
            if (mismatches[k] == 0) begin
              $display("chain %0d: after shift %0d scan_out is %b, bit %0d of scan_in was %b",
                       k, n + 1, scan_out[k], first, stream[k][first]);
            end
            mismatches[k]++;
          end
        end
        scan_in[k] = stream[k][n + 1];
      end
    end

    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d length %5d compared %4d mismatches %4d measured %s",
               k, lengths[k], compared[k], mismatches[k], measured_length(k));
      if (mismatches[k] != 0 || compared[k] < PATTERN) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("scan-sim: FAIL %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("scan-sim: PASS %0d chains, %0d bits each", CHAINS, PATTERN);
    end
    $finish;
  end

endmodule
