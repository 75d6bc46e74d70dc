module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] ID_ADDRESS      = 8'h00;
  localparam logic [7:0] STEP_ADDRESS    = 8'h08;
  localparam logic [7:0] STATUS_ADDRESS  = 8'h14;
  localparam logic [7:0] SYMBOLS_ADDRESS = 8'h18;

  localparam logic [1:0] OKAY = 2'b00;

  localparam int FRAME          = 16;
  localparam int RESET_CYCLES   = 16;
  localparam int IDLE_CYCLES    = 200;
  localparam int TRAFFIC_CYCLES = 1600;
  localparam int AXI_LIMIT      = 400;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic         smp_valid = 1'b0;
  logic [159:0] smp_data = '0;
  logic         smp_en = 1'b0;
  logic         sym_valid;
  logic [135:0] sym_data;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // the design under test: amberjack_meq, or a derivative level's top named by MEQ_DUT
`ifndef MEQ_DUT
  `define MEQ_DUT amberjack_meq
`endif
  `MEQ_DUT dut (.*);

  // clocks
  // aclk toggles on every rising clk edge, so its rising edges are aligned

  real period_ns = 0.6667;

  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // failures

  int failures = 0;
  int cycle = 0;

  task automatic fail(input string message);
    failures++;
    $display("XCHECK FAIL %s (cycle %0d)", message, cycle);
    $error("%s", message);
  endtask

  task automatic finish_bench();
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d checks failed", failures);
    $finish;
  endtask

  // control outputs, every cycle from the release of both resets

  bit checking = 1'b0;
  int unknown_cycles = 0;
  int symbols_seen = 0;

  always @(negedge clk) begin
    cycle++;
    if (checking && $isunknown({sym_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
                                s_axi_rvalid, s_axi_rresp})) begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        fail($sformatf("unknown control output: sym_valid %b awready %b wready %b arready %b bvalid %b bresp %b rvalid %b rresp %b",
                       sym_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
                       s_axi_rvalid, s_axi_rresp));
    end
    if (checking && sym_valid === 1'b1)
      symbols_seen++;
    if (cycle > RESET_CYCLES + IDLE_CYCLES + TRAFFIC_CYCLES + 4000) begin
      fail("watchdog");
      finish_bench();
    end
  end

  // sample port
  // one pair a frame, with short gaps in the enable drawn by the bench's own generator

  bit          traffic_on = 1'b0;
  int          enabled_cycles = 0;
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk) begin
    smp_valid <= 1'b0;
    if (traffic_on) begin
      smp_en <= draw() % 8 != 0;
      if (enabled_cycles % FRAME == 3)
        smp_valid <= 1'b1;
      smp_data <= {draw(), draw(), draw(), draw(), draw()};
      if (smp_en)
        enabled_cycles++;
    end else begin
      smp_en <= 1'b0;
    end
  end

  // AXI4-Lite master
  // inputs change in the high half of aclk, outputs are read just before its rising edge

  task automatic drive_point();
    @(negedge clk);
    while (aclk !== 1'b1)
      @(negedge clk);
  endtask

  task automatic sample_point();
    @(negedge clk);
    while (aclk !== 1'b0)
      @(negedge clk);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    bit accepted;

    drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    accepted = 1'b0;
    for (int waited = 0; waited < AXI_LIMIT && !accepted; waited++) begin
      sample_point();
      accepted = s_axi_arready === 1'b1;
    end
    drive_point();
    s_axi_arvalid = 1'b0;
    if (!accepted) begin
      fail($sformatf("read of 0x%02h not accepted", address));
      return;
    end
    for (int waited = 0; waited < AXI_LIMIT; waited++) begin
      sample_point();
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        if (s_axi_rresp !== OKAY)
          fail($sformatf("read of 0x%02h answered %b", address, s_axi_rresp));
        return;
      end
    end
    fail($sformatf("read of 0x%02h not answered", address));
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit accepted;

    drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    accepted = 1'b0;
    for (int waited = 0; waited < AXI_LIMIT && !accepted; waited++) begin
      sample_point();
      accepted = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    end
    drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!accepted) begin
      fail($sformatf("write of 0x%02h not accepted", address));
      return;
    end
    for (int waited = 0; waited < AXI_LIMIT; waited++) begin
      sample_point();
      if (s_axi_bvalid === 1'b1) begin
        if (s_axi_bresp !== OKAY)
          fail($sformatf("write of 0x%02h answered %b", address, s_axi_bresp));
        return;
      end
    end
    fail($sformatf("write of 0x%02h not answered", address));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    logic [31:0] data;
    int          released;

    // both resets with the enable low
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    aresetn = 1'b1;
    checking = 1'b1;
    released = cycle;

    // the first read waits for init, with the enable still low
    axi_read(ID_ADDRESS, data);
    if (data[31:8] !== 24'h4D45_01)
      fail($sformatf("ID reads 0x%08h", data));
    axi_read(STATUS_ADDRESS, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("STATUS reads 0x%08h before traffic", data));
    axi_write(STEP_ADDRESS, 32'd12);
    wait_cycles(released + IDLE_CYCLES - cycle);
    if (symbols_seen != 0)
      fail($sformatf("%0d symbols with the enable low", symbols_seen));

    // traffic, with register reads alongside
    traffic_on = 1'b1;
    repeat (TRAFFIC_CYCLES / 200) begin
      wait_cycles(200);
      axi_read(STATUS_ADDRESS, data);
    end
    traffic_on = 1'b0;
    wait_cycles(40);

    axi_read(STATUS_ADDRESS, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("STATUS reads 0x%08h after traffic", data));
    axi_read(SYMBOLS_ADDRESS, data);
    if (symbols_seen == 0 || data !== symbols_seen)
      fail($sformatf("SYMBOLS reads %0d, %0d symbols seen", data, symbols_seen));
    $display("%0d cycles checked, %0d symbols, %0d cycles with unknown control outputs", cycle - released,
             symbols_seen, unknown_cycles);
    finish_bench();
  end

endmodule
