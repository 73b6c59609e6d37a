// ============================================================================
// xprop_tb.sv : unknown control outputs after reset, four states
// ============================================================================

`timescale 1ns/1ps

module xprop_tb #(
  parameter int CHANNELS = 6
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clk_vec = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_vec_n;
  logic rst_smp_n;
  logic rst_ahb_n;

  always #4.545 clk_vec = ~clk_vec;
  always #5.0   clk_smp = ~clk_smp;
  always #10.0  clk_ahb = ~clk_ahb;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic                     vec_valid     = 1'b0;
  logic [16*CHANNELS-1:0]   vec_event     = '0;
  logic [CHANNELS-1:0]      vec_busy;
  logic [CHANNELS-1:0]      vec_done;
  logic [16*CHANNELS-1:0]   cnv_adc_data  = '0;
  logic [CHANNELS-1:0]      cnv_adc_valid = '0;
  logic [16*CHANNELS-1:0]   cnv_dac_data;
  logic [CHANNELS-1:0]      cnv_dac_valid;
  logic                     ahb_hsel      = 1'b0;
  logic [15:0]              ahb_haddr     = '0;
  logic [1:0]               ahb_htrans    = '0;
  logic                     ahb_hwrite    = 1'b0;
  logic [2:0]               ahb_hsize     = 3'b010;
  logic [31:0]              ahb_hwdata    = '0;
  logic [31:0]              ahb_hrdata;
  logic                     ahb_hreadyout;
  logic                     ahb_hresp;
  logic [15:0]              scan_out;

  tonale_mss #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk_vec       (clk_vec),
    .rst_vec_n     (rst_vec_n),
    .vec_valid     (vec_valid),
    .vec_event     (vec_event),
    .vec_busy      (vec_busy),
    .vec_done      (vec_done),
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .cnv_adc_data  (cnv_adc_data),
    .cnv_adc_valid (cnv_adc_valid),
    .cnv_dac_data  (cnv_dac_data),
    .cnv_dac_valid (cnv_dac_valid),
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Unknown checks
  // ---------------------------------------------------------------------------
  // Outputs are read at the falling edge of their own clock, half a period
  // after they change.
  int  failures = 0;
  bit  watching = 1'b0;
  bit  idle     = 1'b0;

  task automatic report(string name, string value);
    failures++;
    if (failures <= 20) begin
      $display("%t: %s is %s", $realtime, name, value);
    end
  endtask

  always @(negedge clk_vec) begin
    if (watching) begin
      if ($isunknown(vec_busy)) report("vec_busy", $sformatf("%b", vec_busy));
      if ($isunknown(vec_done)) report("vec_done", $sformatf("%b", vec_done));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge clk_smp) begin
    if (watching && $isunknown(cnv_dac_valid)) report("cnv_dac_valid", $sformatf("%b", cnv_dac_valid));
    if (idle && $isunknown(cnv_dac_data)) report("cnv_dac_data", $sformatf("%b", cnv_dac_data));
  end

  always @(negedge clk_ahb) begin
    if (watching) begin
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
    if (idle && $isunknown(ahb_hrdata)) report("ahb_hrdata", $sformatf("%b", ahb_hrdata));
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------
  int done_pulses = 0;
  int dac_points  = 0;
  int bus_errors  = 0;

  always @(posedge clk_vec) done_pulses += $countones(vec_done);
  always @(posedge clk_smp) dac_points  += $countones(cnv_dac_valid);
  always @(posedge clk_ahb) bus_errors  += (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1);

  // ---------------------------------------------------------------------------
  // Bus transfers
  // ---------------------------------------------------------------------------
  // Single word transfers, each address phase after the last data phase.
  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge clk_ahb);
    #1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    do @(posedge clk_ahb); while (ahb_hreadyout !== 1'b1);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge clk_ahb); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    if (!write && $isunknown(read_data)) report($sformatf("ahb_hrdata of 0x%04h", address), $sformatf("%h", read_data));
  endtask

  task automatic bus_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic bus_read(logic [15:0] address);
    logic [31:0] ignored;
    ahb_transfer(1'b0, address, 32'h0, ignored);
  endtask

  // ---------------------------------------------------------------------------
  // Vector events, one word for every channel
  // ---------------------------------------------------------------------------
  task automatic vec_send(logic [3:0] opcode, logic [11:0] offset);
    @(posedge clk_vec);
    #1;
    vec_valid = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      vec_event[16*c +: 16] = {opcode, offset};
    end
    @(posedge clk_vec);
    #1;
    vec_valid = 1'b0;
    vec_event = '0;
  endtask

  // ---------------------------------------------------------------------------
  // ADC samples
  // ---------------------------------------------------------------------------
  always @(posedge clk_smp) begin
    #1;
    for (int c = 0; c < CHANNELS; c++) begin
      cnv_adc_data[16*c +: 16] = 16'($urandom);
    end
    cnv_adc_valid = '1;
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  initial begin
    int waited;

    $timeformat(-9, 1, " ns", 0);

    // Resets asserted from unknown, so that they act at once
    #1;
    rst_vec_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_ahb_n = 1'b0;
    #40;
    watching = 1'b1;
    #160;
    @(posedge clk_ahb);
    #1;
    rst_ahb_n = 1'b1;
    #7;
    rst_vec_n = 1'b1;
    #3;
    rst_smp_n = 1'b1;

    // Channels out of reset with their shadow configuration
    waited = 0;
    while (vec_busy !== '0 && waited < 200) begin
      @(posedge clk_vec);
      waited++;
    end
    if (vec_busy !== '0) begin
      $display("%t: vec_busy still %b after %0d cycles", $realtime, vec_busy, waited);
      failures++;
    end

    // Configuration, waveform and identification
    for (int c = 0; c < CHANNELS; c++) begin
      logic [15:0] slot;
      slot = 16'(c * 16'h2000);
      bus_write(slot + 16'h000, 32'hE8BA_2E8B);
      bus_write(slot + 16'h004, 32'h0000_0000);
      bus_write(slot + 16'h008, 32'h0000_0014);
      bus_write(slot + 16'h014, 32'h0000_0007);
      bus_write(slot + 16'h018, 32'h0000_0000);
      bus_write(slot + 16'h01C, 32'h0001_0000);
      bus_write(slot + 16'h020, 32'h0000_0007);
      for (int w = 0; w < 8; w++) begin
        bus_write(slot + 16'h1000 + 16'(4 * w), {16'(2 * w + 1) << 8, 16'(2 * w) << 8});
      end
      bus_read(slot + 16'h000);
      bus_read(slot + 16'h020);
    end
    bus_read(16'hE000);
    bus_read(16'hE004);

    // Align, then one source burst and one capture record on every channel
    repeat (40) @(posedge clk_vec);
    vec_send(4'h1, 12'h000);
    repeat (20) @(posedge clk_vec);
    vec_send(4'h4, 12'h000);
    vec_send(4'h2, 12'h800);
    repeat (200) @(posedge clk_vec);

    // Results through the bridge
    for (int c = 0; c < CHANNELS; c++) begin
      logic [15:0] slot;
      slot = 16'(c * 16'h2000);
      bus_read(slot + 16'h100);
      bus_read(slot + 16'h104);
      bus_read(slot + 16'h110);
      bus_read(slot + 16'h118);
      bus_read(slot + 16'h11C);
      bus_read(slot + 16'h800);
      bus_read(slot + 16'h81C);
    end

    // Idle outputs
    idle = 1'b1;
    repeat (50) @(posedge clk_ahb);
    if (ahb_hrdata !== 32'h0) begin
      $display("%t: idle ahb_hrdata is %h", $realtime, ahb_hrdata);
      failures++;
    end
    if (cnv_dac_valid !== '0 || cnv_dac_data !== '0) begin
      $display("%t: idle DAC outputs %b %h", $realtime, cnv_dac_valid, cnv_dac_data);
      failures++;
    end

    $display("activity: %0d vec_done pulses, %0d DAC points, %0d bus errors", done_pulses, dac_points, bus_errors);
    if (done_pulses < 2 * CHANNELS || dac_points == 0 || bus_errors != 0) begin
      $display("%t: the stimulus did not run as planned", $realtime);
      failures++;
    end

    if (failures != 0) begin
      $error("xprop-sim: FAIL %0d unknown or unsettled outputs, CHANNELS=%0d", failures, CHANNELS);
    end else begin
      $display("xprop-sim: PASS no unknown control output after reset, CHANNELS=%0d", CHANNELS);
    end
    $finish;
  end

  // Guard against a hung bus
  initial begin
    #200us;
    $error("xprop-sim: FAIL the stimulus did not finish");
    $finish;
  end

endmodule
