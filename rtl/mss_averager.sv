// ============================================================================
// mss_averager.sv : capture buffer read-modify-write and bus access
// ============================================================================

module mss_averager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_link_n,

  // Record words, one per cycle
  input  logic        cap_write,
  input  logic [8:0]  cap_addr,
  input  logic        cap_first_pass,
  input  logic [15:0] corrected,

  // Bus access
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [8:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,

  // Capture buffer ports
  output logic        p0_select,
  output logic [8:0]  p0_addr,
  output logic [31:0] p0_wdata,
  output logic        p1_select,
  output logic [8:0]  p1_addr,
  input  logic [31:0] p1_rdata
);

  // Read stage
  logic        out_of_reset;
  logic        bus_open;
  logic        bus_served;
  logic        bus_grant;
  logic        bus_read_grant;
  logic        bus_write_grant;
  logic        access_read;
  logic [8:0]  access_addr;
  logic        hit_writeback;
  logic        hit_written;
  logic        hit_writing;
  logic [3:0]  access_source;

  // Wait stage, SRAM access in progress
  logic        wait_update;
  logic        wait_bus;
  logic        wait_bus_write;
  logic [8:0]  wait_addr;
  logic [3:0]  wait_source;

  // Add stage
  logic        add_update;
  logic        add_bus;
  logic [8:0]  add_addr;
  logic [3:0]  add_source;
  logic [31:0] base;
  logic [31:0] total;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        total_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  // Write stage
  logic        write_valid;
  logic        write_bus;
  logic [8:0]  write_addr;
  logic [31:0] write_sum;
  logic [31:0] written_once;
  logic [31:0] written_twice;
  logic        answer;
  logic [31:0] answer_rdata;

  // ---------------------------------------------------------------------------
  // Bus grant
  // ---------------------------------------------------------------------------
  // A bus access enters the read stage in a cycle without a record word and
  // passes the stages like an update, so the forwarding orders it against
  // the updates of its sum. A read adds zero to the newest sum. A write
  // takes its data as the base and is written back on port 0.
  // The bridge keeps a request across the vector reset, so the grant also
  // needs a register that the reset clears. The grant then only falls at
  // the assertion, and rises on the first edge after the release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  assign bus_open        = bus_req && !bus_served;
  assign bus_grant       = bus_open && !cap_write && out_of_reset;
  assign bus_read_grant  = bus_grant && !bus_write;
  assign bus_write_grant = bus_grant && bus_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_served <= 1'b0;
    end else if (!bus_req) begin
      bus_served <= 1'b0;
    end else if (bus_grant) begin
      bus_served <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read stage and forwarding sources
  // ---------------------------------------------------------------------------
  // A sum written back in the next two cycles or written in this one is
  // newer than the buffer word, so it is forwarded and the word is not read.
  // The skipped read also keeps the two ports off one word in one cycle.
  assign access_addr   = cap_write ? cap_addr : bus_addr;
  assign access_read   = (cap_write && !cap_first_pass) || bus_read_grant;
  assign hit_writeback = wait_update && (wait_addr == access_addr);
  assign hit_written   = add_update && (add_addr == access_addr);
  assign hit_writing   = write_valid && (write_addr == access_addr);

  // one-hot, all clear for a first pass, bit 2 alone for a bus write
  assign access_source[0] = access_read && hit_writeback;
  assign access_source[1] = access_read && !hit_writeback && hit_written;
  assign access_source[2] = (access_read && !hit_writeback && !hit_written && hit_writing) || bus_write_grant;
  assign access_source[3] = access_read && !hit_writeback && !hit_written && !hit_writing;

  assign p1_select = access_source[3] && out_of_reset;
  assign p1_addr   = access_addr;

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_update    <= 1'b0;
      wait_bus       <= 1'b0;
      wait_bus_write <= 1'b0;
      add_update     <= 1'b0;
      add_bus        <= 1'b0;
      write_valid    <= 1'b0;
      write_bus      <= 1'b0;
    end else begin
      wait_update    <= cap_write || bus_write_grant;
      wait_bus       <= bus_grant;
      wait_bus_write <= bus_write_grant;
      add_update     <= wait_update;
      add_bus        <= wait_bus;
      write_valid    <= add_update;
      write_bus      <= add_bus;
    end
  end

  // A bus write has no other use for written_twice in its add stage, so its
  // data is loaded there and reaches the adder through the base select. A
  // mux on the adder's other input would sit behind the saturation logic.
  always_ff @(posedge clk) begin
    wait_addr     <= access_addr;
    wait_source   <= access_source;
    add_addr      <= wait_addr;
    add_source    <= wait_source;
    write_addr    <= add_addr;
    write_sum     <= total;
    written_once  <= p0_wdata;
    written_twice <= wait_bus_write ? bus_wdata : written_once;
  end

  // ---------------------------------------------------------------------------
  // Add stage
  // ---------------------------------------------------------------------------
  // A bus access enters without a record word, so corrected is zero and the
  // base passes the adder unchanged.
  assign base = ({32{add_source[0]}} & write_sum)
             | ({32{add_source[1]}} & written_once)
             | ({32{add_source[2]}} & written_twice)
             | ({32{add_source[3]}} & p1_rdata);

  mss_prefix_adder #(.WIDTH(32)) u_adder (
    .a         (base),
    .b         ({{16{corrected[15]}}, corrected}),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out (total_carry)
  );

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------
  assign p0_select = write_valid;
  assign p0_addr   = write_addr;
  assign p0_wdata  = write_sum;

  // Answer to the bridge from registers that the vector reset does not
  // clear, so the bridge never samples a level that the assertion changes
  // between edges. The bridge confirms the answer against its reset level.
  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      answer <= 1'b0;
    end else begin
      answer <= write_bus && bus_req;
    end
  end

  always_ff @(posedge clk) begin
    if (write_bus) begin
      answer_rdata <= write_sum;
    end
  end

  assign bus_ack   = answer;
  assign bus_rdata = answer_rdata;

  // ---------------------------------------------------------------------------
  // Forwarding and order checks
  // ---------------------------------------------------------------------------
  // The reset disables the checks, which lint counts as a synchronous use
  /* verilator lint_off SYNCASYNCNET */

  // The two ports never meet on one word, and no write lands on a word
  // between its read and the use of the read data.
  read_not_overtaken : assert property (
    @(posedge clk) disable iff (!rst_n)
    p0_select |-> !(p1_select && (p1_addr == p0_addr))
              && !($past(p1_select) && ($past(p1_addr) == p0_addr))
              && !($past(p1_select, 2) && ($past(p1_addr, 2) == p0_addr))
  );

  // A bus write lands three cycles after its grant with its own word and
  // data, as an update does, so it keeps its place among the updates. A
  // request held across the reset raises the grant term while the stages
  // are held, so only grants out of reset count.
  bus_write_in_order : assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(bus_write_grant && rst_n, 3) && $past(rst_n, 2) && $past(rst_n)) |-> p0_select
                              && (p0_addr == $past(bus_addr, 3))
                              && (p0_wdata == $past(bus_wdata, 3))
  );

  // An adding update or bus read starts from the newest value of its word:
  // the sum about to be written back, then the port 0 writes of the last two
  // cycles, then the buffer. Bus writes count as port 0 writes.
  forward_newest : assert property (
    @(posedge clk) disable iff (!rst_n)
    ((add_bus && !add_update) || (add_update && !add_bus && !$past(cap_first_pass, 2))) |->
      ((write_valid && (write_addr == add_addr)) ? (base == write_sum)
     : ($past(p0_select) && ($past(p0_addr) == add_addr)) ? (base == written_once)
     : ($past(p0_select, 2) && ($past(p0_addr, 2) == add_addr)) ? (base == written_twice)
     : ($past(p1_select, 2) && ($past(p1_addr, 2) == add_addr) && (base == p1_rdata)))
  );

  first_pass_overwrites : assert property (
    @(posedge clk) disable iff (!rst_n)
    (add_update && !add_bus && $past(cap_first_pass, 2)) |-> (base == '0)
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
