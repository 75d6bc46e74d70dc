module amberjack_meq_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] STEP_ADDRESS   = 8'h08;
  localparam logic [7:0] STATUS_ADDRESS = 8'h14;

  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [31:0] RESET_STEP   = 32'h0000_000C;
  localparam logic [31:0] STATUS_READY = 32'h0000_0001;

  // rising aclk edges from a release to the first transfer
  localparam int AXI_FIRST_EDGE  = 6;
  localparam int CORE_FIRST_EDGE = 21;

  // rising clk edge after the fall of rst_n at which the synchronized core reset asserts
  localparam int CORE_ASSERT_EDGE = 3;

  // a READY falls at most this long after aresetn falls
  localparam realtime RESET_FALL_NS = 1.0;
  // inputs change this long after a clock edge
  localparam realtime EDGE_NS = 0.02;

  localparam int RESPONSE_CYCLES = 100;
  localparam int OFFER_EDGES     = 200;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         aresetn = 1'b1;
  logic         smp_valid = 1'b0;
  logic [159:0] smp_data = '0;
  logic         smp_en = 1'b1;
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

`ifndef MEQ_DUT
  `define MEQ_DUT amberjack_meq
`endif
  `MEQ_DUT dut (.*);

  // failures

  int    failures = 0;
  string test_name = "";
  int    clk_edges = 0;
  int    aclk_edges = 0;

  function automatic void finish_bench();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    $finish;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s (clk edge %0d)", message, clk_edges);
    $error("%s", message);
    if (failures >= 20)
      finish_bench();
  endfunction

  function automatic string relative(input string name, input int count);
    return count < 0 ? $sformatf("%s%0d", name, count) : $sformatf("%s+%0d", name, count);
  endfunction

  function automatic string kind_name(input bit write);
    string name;

    name = write ? "write" : "read";
    return name;
  endfunction

  function automatic string phase_name(input bit on_aclk);
    string name;

    name = on_aclk ? "an aclk edge" : "between aclk edges";
    return name;
  endfunction

  // clocks

  real     period_ns = 0.6667;
  realtime clk_period = 0.0;
  bit      clocks_stopped = 1'b0;
  int      watchdog_edges = 4000;

  initial begin
    int      period_ps;
    realtime high_ns;
    realtime low_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    clk_period = high_ns + low_ns;

    // aclk toggles on every rising clk edge, so its rising edges are aligned
    forever begin
      #(low_ns);

      // After a stop the next rising edge comes a full low phase after clocks_stopped falls, never in the
      // time step in which the wait ends. Some Verilator builds let a process blocked on posedge aclk miss
      // an edge made in that time step.
      while (clocks_stopped) begin
        wait (!clocks_stopped);
        #(low_ns);
      end

      clk_edges++;
      if (clk_edges > watchdog_edges) begin
        fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, watchdog_edges));
        finish_bench();
      end
      // the port is sampled in the time step of the edge, before any register moves
      if (aclk == 1'b0) begin
        aclk_edges++;
        sample_port();
      end
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // port at each rising aclk edge

  bit          port_checks = 1'b0;
  bit          write_taken_now = 1'b0;
  bit          read_taken_now = 1'b0;
  bit          write_answered_now = 1'b0;
  bit          read_answered_now = 1'b0;
  logic [1:0]  response_now;
  logic [31:0] data_now;
  logic [2:0]  readies_at [int];
  int          writes_open = 0;
  int          reads_open = 0;
  bit          stray_write = 1'b0;
  bit          stray_read = 1'b0;

  // every transfer taken
  int taken_aclk [$];
  int taken_clk [$];
  bit taken_write [$];

  function automatic void sample_port();
    write_taken_now = s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_awready === 1'b1 &&
                      s_axi_wready === 1'b1;
    read_taken_now = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    write_answered_now = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    read_answered_now = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
    response_now = write_answered_now ? s_axi_bresp : s_axi_rresp;
    data_now = s_axi_rdata;
    readies_at[aclk_edges] = {s_axi_awready, s_axi_wready, s_axi_arready};

    // responses
    if (port_checks && s_axi_bvalid === 1'b1 && writes_open == 0 && !stray_write) begin
      stray_write = 1'b1;
      fail($sformatf("BVALID at aclk edge %0d with no write taken and unanswered", aclk_edges));
    end
    if (port_checks && s_axi_rvalid === 1'b1 && reads_open == 0 && !stray_read) begin
      stray_read = 1'b1;
      fail($sformatf("RVALID at aclk edge %0d with no read taken and unanswered", aclk_edges));
    end
    if (s_axi_bvalid !== 1'b1)
      stray_write = 1'b0;
    if (s_axi_rvalid !== 1'b1)
      stray_read = 1'b0;
    if (write_answered_now && writes_open > 0)
      writes_open--;
    if (read_answered_now && reads_open > 0)
      reads_open--;

    // transfers
    if (port_checks && s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_awready !== s_axi_wready)
      fail($sformatf("AWREADY %b and WREADY %b differ at aclk edge %0d", s_axi_awready, s_axi_wready, aclk_edges));
    if (write_taken_now || read_taken_now) begin
      taken_aclk.push_back(aclk_edges);
      taken_clk.push_back(clk_edges);
      taken_write.push_back(write_taken_now);
    end
    if (write_taken_now)
      writes_open++;
    if (read_taken_now)
      reads_open++;
  endfunction

  // readies held low by aresetn

  realtime axi_fall = 0.0;
  bit      ready_reported = 1'b0;
  int      ready_checks = 0;

  function automatic void check_ready_in_reset();
    if (!port_checks || aresetn !== 1'b0 || $realtime < axi_fall + RESET_FALL_NS - 0.0005)
      return;
    ready_checks++;
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000 && !ready_reported) begin
      ready_reported = 1'b1;
      fail($sformatf("awready %b wready %b arready %b %0.3f ns after aresetn fell", s_axi_awready, s_axi_wready,
                     s_axi_arready, $realtime - axi_fall));
    end
  endfunction

  // a response pending at the fall is dropped
  always @(negedge aresetn) begin
    axi_fall = $realtime;
    ready_reported = 1'b0;
    writes_open = 0;
    reads_open = 0;
    #(RESET_FALL_NS);
    check_ready_in_reset();
  end

  always @(aclk) begin
    #(EDGE_NS / 2);
    check_ready_in_reset();
  end

  // STEP as the bench expects it

  logic [31:0] model_step = RESET_STEP;
  bit          reset_due = 1'b0;
  int          reset_clk_edge = 0;
  int          value_count = 0;

  function automatic logic [31:0] next_value();
    logic [31:0] value;

    do begin
      value_count++;
      value = 32'(1 + (value_count * 7) % 31);
    end while (value == RESET_STEP || value == model_step);
    return value;
  endfunction

  // AXI4-Lite master
  //
  // inputs change EDGE_NS after a rising aclk edge. BREADY and RREADY stay high, so a new access can be
  // offered right after the response is taken.

  typedef struct {
    bit          taken;
    int          taken_aclk;
    int          taken_clk;
    bit          answered;
    int          answered_aclk;
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] expected;
  } access_t;

  task automatic next_edge();
    @(posedge aclk);
    #(EDGE_NS);
  endtask

  task automatic offer(input bit write, input logic [7:0] address, input logic [31:0] value);
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
  endtask

  task automatic withdraw();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // waits for the handshake of an offered access and then for its response, and returns EDGE_NS after
  // the last edge it waited for
  task automatic complete(input bit write, input logic [7:0] address, input logic [31:0] value, input int limit,
                          output access_t result);
    result.taken = 1'b0;
    result.taken_aclk = -1;
    result.taken_clk = -1;
    result.answered = 1'b0;
    result.answered_aclk = -1;
    result.response = 2'bxx;
    result.data = 'x;
    result.expected = 'x;

    for (int waited = 0; waited < limit && !result.taken; waited++) begin
      @(posedge aclk);
      if (write ? write_taken_now : read_taken_now) begin
        result.taken = 1'b1;
        result.taken_aclk = aclk_edges;
        result.taken_clk = clk_edges;
        if (address == STEP_ADDRESS) begin
          if (reset_due && clk_edges > reset_clk_edge) begin
            model_step = RESET_STEP;
            reset_due = 1'b0;
          end
          if (write)
            model_step = value & 32'h1F;
          result.expected = model_step;
        end else begin
          result.expected = STATUS_READY;
        end
      end
    end
    #(EDGE_NS);
    withdraw();
    if (!result.taken)
      return;

    for (int waited = 0; waited < RESPONSE_CYCLES / 2 && !result.answered; waited++) begin
      @(posedge aclk);
      if (write ? write_answered_now : read_answered_now) begin
        result.answered = 1'b1;
        result.answered_aclk = aclk_edges;
        result.response = response_now;
        result.data = data_now;
      end
    end
    #(EDGE_NS);
  endtask

  // edges in messages are counted from aclk edge base
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] value, input int limit,
                        input int base, output access_t result);
    offer(write, address, value);
    complete(write, address, value, limit, result);
    if (!result.taken)
      fail($sformatf("%s of 0x%02h not taken in %0d aclk edges", kind_name(write), address, limit));
    else if (!result.answered)
      fail($sformatf("%s of 0x%02h taken at E%0d has no response after %0d clk cycles", kind_name(write), address,
                     result.taken_aclk - base, RESPONSE_CYCLES));
    else if (result.response !== OKAY)
      fail($sformatf("%s of 0x%02h taken at E%0d answered %b at E%0d", kind_name(write), address,
                     result.taken_aclk - base, result.response, result.answered_aclk - base));
    else if (!write && result.data !== result.expected)
      fail($sformatf("read of 0x%02h taken at E%0d returned 0x%08h, expected 0x%08h", address,
                     result.taken_aclk - base, result.data, result.expected));
  endtask

  task automatic read_step(input int base, output logic [31:0] data);
    access_t result;

    access(1'b0, STEP_ADDRESS, '0, OFFER_EDGES, base, result);
    data = result.data;
  endtask

  task automatic check_status(input int base);
    access_t result;

    access(1'b0, STATUS_ADDRESS, '0, OFFER_EDGES, base, result);
  endtask

  function automatic string taken_text(input access_t result, input int base);
    return result.taken ? $sformatf("E%0d", result.taken_aclk - base) : "no edge";
  endfunction

  function automatic string answer_text(input access_t result, input int base);
    string text;

    text = "not answered";
    if (result.answered)
      text = $sformatf("answered %b at E%0d", result.response, result.answered_aclk - base);
    return text;
  endfunction

  task automatic watch_responses();
    repeat (RESPONSE_CYCLES / 2)
      next_edge();
  endtask

  // READY low at E1 to E5 and the transfer at E6
  task automatic check_axi_first(input bit write, input int base, input access_t result);
    for (int e = 1; e < AXI_FIRST_EDGE; e++)
      if (!readies_at.exists(base + e) || readies_at[base + e] !== 3'b000)
        fail($sformatf("awready, wready, arready %b at E%0d after the release of aresetn", readies_at[base + e], e));
    if (result.taken && result.taken_aclk - base != AXI_FIRST_EDGE)
      fail($sformatf("%s taken at E%0d after the release of aresetn, expected at E%0d", kind_name(write),
                     result.taken_aclk - base, AXI_FIRST_EDGE));
  endtask

  // aresetn pulses between E0 and E1

  task automatic pulse_case(input string kind, input realtime offset, input realtime width, input bit write);
    access_t     result;
    logic [31:0] old_step;
    logic [31:0] value;
    logic [31:0] data;
    int          base;
    int          checks;
    string       where;
    string       checked;
    string       written;

    old_step = model_step;
    value = next_value();

    @(posedge aclk);
    base = aclk_edges;
    checks = ready_checks;
    if (kind == "stopped") begin
      @(negedge aclk);
      #(EDGE_NS);
      clocks_stopped = 1'b1;
      #(clk_period + 0.5);
      if (clk !== 1'b0 || aclk !== 1'b0)
        fail($sformatf("clocks not stopped low: clk %b aclk %b", clk, aclk));
      aresetn = 1'b0;
      #(width);
      aresetn = 1'b1;
      #(1.0);
      clocks_stopped = 1'b0;
      where = "with both clocks stopped";
    end else begin
      if (offset + width >= clk_period && kind == "high")
        fail($sformatf("a pulse at %0.3f ns for %0.3f ns leaves the high phase of aclk", offset, width));
      #(offset);
      aresetn = 1'b0;
      #(width);
      aresetn = 1'b1;
      where = $sformatf("at E0+%0d ps", int'(offset * 1000.0));
    end

    // the master offers right after E1
    @(posedge aclk);
    if (aclk_edges != base + 1)
      fail($sformatf("the %s pulse spans %0d rising aclk edges", kind, aclk_edges - base - 1));
    #(EDGE_NS);
    access(write, STEP_ADDRESS, value, 40, base, result);
    check_axi_first(write, base, result);

    // a write that is never answered is not applied
    watch_responses();
    if (write && result.taken && !result.answered)
      model_step = old_step;
    read_step(base, data);
    checks = ready_checks - checks;
    checked = checks > 0 ? $sformatf(" and in reset (%0d samples)", checks) : "";
    written = "";
    if (write)
      written = data == value ? " (written)" : " (not written)";

    $display("aresetn pulse %s, %0d ps %s, %s: READY low at E1-E%0d%s, taken at %s, %s, STEP reads 0x%02h%s", kind,
             int'(width * 1000.0), where, kind_name(write), AXI_FIRST_EDGE - 1, checked, taken_text(result, base),
             answer_text(result, base), data, written);
  endtask

  task automatic test_pulse_high();
    realtime offsets [6] = '{0.02, 0.02, 0.2, 0.2, 0.4, 0.4};
    realtime widths [6] = '{0.02, 0.4, 0.1, 0.4, 0.02, 0.2};

    for (int p = 0; p < 6; p++) begin
      pulse_case("high", offsets[p], widths[p], 1'b0);
      pulse_case("high", offsets[p], widths[p], 1'b1);
    end
  endtask

  // low for one clk period, across the falling aclk edge
  task automatic test_pulse_period();
    realtime offsets [3];

    offsets = '{EDGE_NS, clk_period / 2, clk_period - EDGE_NS};
    for (int p = 0; p < 3; p++) begin
      pulse_case("period", offsets[p], clk_period, 1'b0);
      pulse_case("period", offsets[p], clk_period, 1'b1);
    end
  endtask

  task automatic test_pulse_stopped();
    pulse_case("stopped", 0.0, 0.2, 1'b0);
    pulse_case("stopped", 0.0, 0.2, 1'b1);
    pulse_case("stopped", 0.0, 3.0, 1'b0);
    pulse_case("stopped", 0.0, 3.0, 1'b1);
  endtask

  // aresetn low for several cycles, idle or with a READY raised at the fall

  task automatic axi_release_case(input bit write, input bit cut, input bit release_high);
    access_t     result;
    logic [31:0] value;
    logic [31:0] data;
    int          base;
    int          checks;
    bit          raised;
    string       fall_point;
    string       release_phase;

    value = next_value();
    raised = 1'b0;
    release_phase = release_high ? "high" : "low";
    next_edge();
    if (cut) begin
      // READY is raised one aclk edge before the handshake
      offer(write, STEP_ADDRESS, value);
      for (int waited = 0; waited < 20 && !raised; waited++) begin
        if (write ? s_axi_awready === 1'b1 && s_axi_wready === 1'b1 : s_axi_arready === 1'b1)
          raised = 1'b1;
        else
          next_edge();
      end
      if (!raised)
        fail($sformatf("READY of a %s not raised in 20 aclk edges", kind_name(write)));
      fall_point = $sformatf("with the READY of a %s up", kind_name(write));
    end else begin
      fall_point = "with the port idle";
    end

    // the master is reset with the engine
    checks = ready_checks;
    aresetn = 1'b0;
    withdraw();
    repeat (8)
      @(posedge aclk);
    if (release_high)
      #(EDGE_NS * 5);
    else begin
      @(negedge aclk);
      #(EDGE_NS * 5);
    end
    base = aclk_edges;
    aresetn = 1'b1;
    checks = ready_checks - checks;
    if (checks == 0)
      fail("READY not checked while aresetn was low");

    @(posedge aclk);
    #(EDGE_NS);
    if (cut) begin
      // a write whose READY was raised before the fall is applied, with no response
      if (write)
        model_step = value;
      access(1'b0, STEP_ADDRESS, '0, 40, base, result);
      data = result.data;
      check_axi_first(1'b0, base, result);
      watch_responses();
    end else begin
      access(write, STEP_ADDRESS, value, 40, base, result);
      check_axi_first(write, base, result);
      watch_responses();
      read_step(base, data);
    end

    $display("aresetn low 8 aclk cycles %s, released in the %s aclk phase: READY low in reset (%0d samples) and at E1-E%0d, %s taken at %s, %s, STEP reads 0x%02h",
             fall_point, release_phase, checks, AXI_FIRST_EDGE - 1, kind_name(write && !cut),
             taken_text(result, base), answer_text(result, base), data);
  endtask

  task automatic test_axi_release();
    axi_release_case(1'b0, 1'b0, 1'b1);
    axi_release_case(1'b1, 1'b0, 1'b0);
    axi_release_case(1'b1, 1'b1, 1'b1);
    axi_release_case(1'b0, 1'b1, 1'b0);
    axi_release_case(1'b1, 1'b1, 1'b0);
    axi_release_case(1'b0, 1'b1, 1'b1);
  endtask

  // core resets with the engine busy

  bit    stream_on = 1'b0;
  bit    stream_busy = 1'b0;
  int    stream_base = 0;
  string stream_mix = "both";

  // reads and writes of STEP back to back, a new one offered when the last response is taken, in turn or of
  // one kind only (stream_mix "reads" or "writes")
  task automatic stream();
    access_t result;
    bit      write;

    stream_busy = 1'b1;
    write = 1'b0;
    while (stream_on) begin
      write = stream_mix == "both" ? !write : stream_mix == "writes";
      access(write, STEP_ADDRESS, next_value(), OFFER_EDGES, stream_base, result);
    end
    stream_busy = 1'b0;
  endtask

  // rst_n falls after clk edge F
  int fall_clk = 0;
  int fall_aclk = 0;
  int release_clk = 0;
  int release_aclk = 0;

  task automatic drop_core_reset();
    fall_clk = clk_edges;
    fall_aclk = aclk_edges;
    reset_clk_edge = fall_clk + CORE_ASSERT_EDGE;
    reset_due = 1'b1;
    rst_n = 1'b0;
  endtask

  // called EDGE_NS after a rising clk edge
  task automatic release_core_reset(input bit on_aclk);
    repeat (20)
      @(posedge clk);
    #(EDGE_NS);
    if ((aclk === 1'b1) != on_aclk) begin
      @(posedge clk);
      #(EDGE_NS);
    end
    release_clk = clk_edges;
    release_aclk = aclk_edges;
    rst_n = 1'b1;
  endtask

  // no transfer after the synchronized core reset asserts until init ends, and the first after the
  // release at the 21st rising aclk edge. After a pulse that spans no clk edge, the transfers up to the
  // assertion come after the release and are not the first.
  task automatic check_core_window(input int first, output int last_taken, output int next_taken);
    last_taken = -1;
    next_taken = -1;
    for (int i = first; i < taken_clk.size(); i++) begin
      if (taken_clk[i] <= reset_clk_edge)
        last_taken = i;
      else if (taken_aclk[i] < release_aclk + CORE_FIRST_EDGE)
        fail($sformatf("%s taken at clk edge %s, after the synchronized core reset asserted at F+%0d and before init ended",
                       kind_name(taken_write[i]), relative("F", taken_clk[i] - fall_clk), CORE_ASSERT_EDGE));
      if (next_taken < 0 && taken_clk[i] > release_clk && taken_clk[i] > reset_clk_edge)
        next_taken = i;
    end
    if (next_taken < 0)
      fail("no transfer taken after the release of rst_n");
    else if (taken_aclk[next_taken] - release_aclk != CORE_FIRST_EDGE)
      fail($sformatf("first transfer at aclk edge %0d after the release of rst_n, expected at aclk edge %0d",
                     taken_aclk[next_taken] - release_aclk, CORE_FIRST_EDGE));
  endtask

  task automatic core_fall_case(input int distance, input bit release_on_aclk);
    int    first;
    int    last_taken;
    int    next_taken;
    int    last_handshake;
    int    waited;
    bit    fall_on_aclk;
    bit    offered;
    string around;
    string last_text;
    string first_text;

    first = taken_clk.size();
    stream_base = aclk_edges;
    stream_on = 1'b1;
    fork
      stream();
    join_none

    // fall a given number of clk edges after the fourth handshake
    waited = 0;
    while (taken_clk.size() < first + 4 && waited < 100) begin
      @(posedge aclk);
      waited++;
    end
    if (taken_clk.size() < first + 4)
      fail("the accesses before the core reset did not run");
    repeat (distance)
      @(posedge clk);
    #(EDGE_NS);
    fall_on_aclk = aclk === 1'b1;
    drop_core_reset();
    stream_base = fall_aclk;

    release_core_reset(release_on_aclk);
    offered = s_axi_awvalid === 1'b1 || s_axi_arvalid === 1'b1;
    if (!offered)
      fail("no access offered at the release of rst_n");

    // a few transfers after init, then the stream stops
    waited = 0;
    while ((taken_clk.size() == 0 || taken_clk[taken_clk.size() - 1] <= release_clk + 2 * CORE_FIRST_EDGE ||
            taken_clk.size() < first + 7) && waited < 200) begin
      @(posedge aclk);
      waited++;
    end
    stream_on = 1'b0;
    wait (!stream_busy);
    check_status(fall_aclk);

    check_core_window(first, last_taken, next_taken);
    last_handshake = -1;
    around = "";
    for (int i = first; i < taken_clk.size(); i++) begin
      if (taken_clk[i] <= fall_clk)
        last_handshake = i;
      else if (taken_clk[i] <= release_clk)
        around = {around, $sformatf(" a %s at %s", kind_name(taken_write[i]), relative("F", taken_clk[i] - fall_clk))};
    end
    if (around == "")
      around = " none";
    last_text = "none";
    if (last_taken >= 0)
      last_text = $sformatf("a %s at %s", kind_name(taken_write[last_taken]), relative("F", taken_clk[last_taken] - fall_clk));
    first_text = "none";
    if (next_taken >= 0)
      first_text = $sformatf("a %s at aclk edge %0d after the release (%s)", kind_name(taken_write[next_taken]),
                             taken_aclk[next_taken] - release_aclk, relative("F", taken_clk[next_taken] - fall_clk));
    $display("rst_n falls after clk edge F (%s), %0d clk edges after a %s; taken in reset:%s; last transfer up to F+%0d %s; released after clk edge %s (%s); first transfer %s",
             phase_name(fall_on_aclk), last_handshake >= 0 ? fall_clk - taken_clk[last_handshake] : -1,
             last_handshake >= 0 ? kind_name(taken_write[last_handshake]) : "none", around, CORE_ASSERT_EDGE, last_text,
             relative("F", release_clk - fall_clk), phase_name(release_on_aclk), first_text);
  endtask

  task automatic test_core_fall();
    for (int distance = 0; distance < 12; distance++)
      core_fall_case(distance, (distance / 2) % 2 == 0);
  endtask

  // an access offered in the core reset, with the engine idle
  task automatic core_release_case(input bit write, input bit release_on_aclk);
    access_t     result;
    access_t     setting;
    logic [31:0] value;
    logic [31:0] data;
    int          first;
    int          last_taken;
    int          next_taken;

    access(1'b1, STEP_ADDRESS, next_value(), OFFER_EDGES, aclk_edges, setting);
    first = taken_clk.size();
    @(posedge clk);
    #(EDGE_NS);
    drop_core_reset();
    repeat (4)
      next_edge();
    value = next_value();
    fork
      access(write, STEP_ADDRESS, value, OFFER_EDGES, fall_aclk, result);
      release_core_reset(release_on_aclk);
    join
    check_core_window(first, last_taken, next_taken);
    read_step(fall_aclk, data);
    check_status(fall_aclk);
    $display("rst_n released after clk edge %s (%s), %s offered in reset: taken at aclk edge %0d after the release, %s, STEP reads 0x%02h",
             relative("F", release_clk - fall_clk), phase_name(release_on_aclk), kind_name(write),
             result.taken ? result.taken_aclk - release_aclk : -1, answer_text(result, release_aclk), data);
  endtask

  task automatic test_core_release();
    core_release_case(1'b0, 1'b1);
    core_release_case(1'b1, 1'b1);
    core_release_case(1'b0, 1'b0);
    core_release_case(1'b1, 1'b0);
  endtask

  // rst_n pulses that span no rising clk edge, with reads or writes of STEP back to back

  // rst_n rises before the next rising clk edge, so the release counts from the same edge as the fall
  task automatic pulse_core_reset(input realtime width);
    drop_core_reset();
    #(width);
    if (clk_edges != fall_clk)
      fail($sformatf("clk rose %0d times during the rst_n pulse of %0.3f ns", clk_edges - fall_clk, width));
    release_clk = clk_edges;
    release_aclk = aclk_edges;
    rst_n = 1'b1;
  endtask

  // Called in the time step of a rising clk edge. clk stops low at the end of its high phase, while aclk
  // keeps the level it took at that edge, high after a rising aclk edge and low after the edge between.
  task automatic stop_clocks(input logic aclk_level);
    #(EDGE_NS);
    clocks_stopped = 1'b1;
    #(clk_period + 0.5);
    if (clk !== 1'b0 || aclk !== aclk_level)
      fail($sformatf("clocks stopped with clk %b aclk %b, expected clk 0 aclk %b", clk, aclk, aclk_level));
  endtask

  // the waveform goes on from where it stopped, so aclk must next rise at the second clk edge after an
  // aclk edge and at the first after the edge between
  task automatic restart_clocks(input logic aclk_level);
    int stopped_clk;
    int stopped_aclk;

    stopped_clk = clk_edges;
    stopped_aclk = aclk_edges;
    #(1.0);
    clocks_stopped = 1'b0;
    wait (aclk_edges != stopped_aclk);
    if (clk_edges - stopped_clk != (aclk_level ? 2 : 1))
      fail($sformatf("aclk rose at the clk edge %0d after the restart, expected at the clk edge %0d",
                     clk_edges - stopped_clk, aclk_level ? 2 : 1));
  endtask

  function automatic string port_text();
    string text;

    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
      text = "a READY up";
    else if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
      text = "a response up";
    else if (s_axi_awvalid === 1'b1 || s_axi_arvalid === 1'b1)
      text = $sformatf("a %s offered, READY and responses low", kind_name(s_axi_awvalid === 1'b1));
    else
      text = "nothing offered";
    return text;
  endfunction

  task automatic core_pulse_case(input string kind, input realtime offset, input realtime width, input bit write,
                                 input int delay, output bit idle_offered);
    access_t     setting;
    logic [31:0] data;
    int          first;
    int          last_taken;
    int          next_taken;
    int          waited;
    string       where;
    string       port_at_release;
    string       after_pulse;
    string       first_text;

    // a STEP of its own, so that a read before the reset differs from one after
    access(1'b1, STEP_ADDRESS, next_value(), OFFER_EDGES, aclk_edges, setting);
    first = taken_clk.size();
    stream_mix = write ? "writes" : "reads";
    stream_base = aclk_edges;
    stream_on = 1'b1;
    fork
      stream();
    join_none

    // pulse after the aclk edge that comes delay edges after the second handshake
    waited = 0;
    while (taken_clk.size() < first + 2 && waited < 20) begin
      @(posedge aclk);
      waited++;
    end
    if (taken_clk.size() < first + 2)
      fail("the accesses before the core reset did not run");
    repeat (delay)
      @(posedge aclk);

    if (kind == "stopped") begin
      @(negedge aclk);
      stop_clocks(1'b0);
      where = $sformatf("with both clocks stopped low after the clk edge that follows aclk edge %s",
                        relative("H", delay));
    end else if (kind == "stopped_aclk") begin
      stop_clocks(1'b1);
      where = $sformatf("with clk stopped low and aclk high after aclk edge %s", relative("H", delay));
    end else begin
      if (offset + width > clk_period - EDGE_NS + 0.0005)
        fail($sformatf("a pulse at %0.3f ns for %0.3f ns reaches the next clk edge", offset, width));
      if (kind == "between") begin
        @(negedge aclk);
        where = $sformatf("%0d ps after the clk edge that follows aclk edge %s", int'(offset * 1000.0),
                          relative("H", delay));
      end else begin
        where = $sformatf("%0d ps after aclk edge %s", int'(offset * 1000.0), relative("H", delay));
      end
      #(offset);
    end
    pulse_core_reset(width);
    port_at_release = port_text();
    idle_offered = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} === 5'b00000 &&
                   (write ? s_axi_awvalid : s_axi_arvalid) === 1'b1;
    if (kind == "stopped" || kind == "stopped_aclk")
      restart_clocks(kind == "stopped_aclk");

    // a few transfers after init, then the stream stops
    waited = 0;
    while ((taken_clk[taken_clk.size() - 1] <= release_clk + 2 * CORE_FIRST_EDGE || taken_clk.size() < first + 6) &&
           waited < 200) begin
      @(posedge aclk);
      waited++;
    end
    stream_on = 1'b0;
    wait (!stream_busy);
    read_step(fall_aclk, data);
    check_status(fall_aclk);

    check_core_window(first, last_taken, next_taken);
    after_pulse = "";
    for (int i = first; i < taken_clk.size(); i++)
      if (taken_clk[i] > fall_clk && taken_clk[i] <= reset_clk_edge)
        after_pulse = {after_pulse, $sformatf(" a %s at %s", kind_name(taken_write[i]), relative("F", taken_clk[i] - fall_clk))};
    if (after_pulse == "")
      after_pulse = " none";
    first_text = "none";
    if (next_taken >= 0)
      first_text = $sformatf("a %s at aclk edge %0d after the pulse (%s)", kind_name(taken_write[next_taken]),
                             taken_aclk[next_taken] - release_aclk, relative("F", taken_clk[next_taken] - fall_clk));
    $display("rst_n pulse %0d ps %s (clk edge F), %ss back to back with a handshake at H: %s at the release; taken after the pulse:%s; first transfer %s; STEP reads 0x%02h",
             int'(width * 1000.0), where, kind_name(write), port_at_release, after_pulse, first_text, data);
  endtask

  task automatic test_core_pulse();
    string   kinds [10];
    realtime offsets [10];
    realtime widths [10];
    bit      idle_offered;
    bit      seen;

    watchdog_edges = 12000;
    kinds = '{"aclk", "between", "aclk", "between", "aclk", "between", "aclk", "between", "aclk", "between"};
    offsets = '{EDGE_NS, EDGE_NS, clk_period / 2, clk_period / 2, clk_period * 0.75, clk_period * 0.75,
                clk_period - EDGE_NS - 0.045, clk_period - EDGE_NS - 0.045, EDGE_NS, EDGE_NS};
    widths = '{0.045, 0.045, 0.045, 0.045, 0.045, 0.045, 0.045, 0.045, clk_period - 2 * EDGE_NS,
               clk_period - 2 * EDGE_NS};
    for (int p = 0; p < 14; p++) begin
      for (int write = 0; write < 2; write++) begin
        seen = 1'b0;
        for (int delay = 0; delay < 3; delay++) begin
          if (p < 10)
            core_pulse_case(kinds[p], offsets[p], widths[p], write, delay, idle_offered);
          else
            core_pulse_case(p < 12 ? "stopped" : "stopped_aclk", 0.0, p % 2 == 0 ? 0.2 : 3.0, write, delay,
                            idle_offered);
          seen |= idle_offered;
        end
        // one of the three delays must leave an access waiting at the idle engine across the pulse
        if (!seen)
          fail($sformatf("no %s offered with READY and responses low at the release of pulse %0d", kind_name(write), p));
      end
    end
  endtask

  // power-up
  //
  // both resets fall at 0.1 ns, because a level held from time 0 gives the asynchronous clears no edge
  task automatic power_up();
    access_t result;

    #0.1;
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (12)
      @(posedge clk);
    #(EDGE_NS);
    aresetn = 1'b1;
    repeat (4)
      @(posedge clk);
    #(EDGE_NS);
    rst_n = 1'b1;
    next_edge();
    access(1'b0, STATUS_ADDRESS, '0, OFFER_EDGES, aclk_edges, result);
    port_checks = 1'b1;
  endtask

  initial begin
    wait (clk_period > 0.0);
    void'($value$plusargs("test=%s", test_name));
    $display("test %s clk period %0.4f ns", test_name, period_ns);
    power_up();

    case (test_name)
      "pulse_high":    test_pulse_high();
      "pulse_period":  test_pulse_period();
      "pulse_stopped": test_pulse_stopped();
      "axi_release":   test_axi_release();
      "core_fall":     test_core_fall();
      "core_release":  test_core_release();
      "core_pulse":    test_core_pulse();
      default:         fail($sformatf("no test named %s", test_name));
    endcase
    watch_responses();
    $display("test %s: %0d clk cycles", test_name, clk_edges);
    finish_bench();
  end

endmodule
