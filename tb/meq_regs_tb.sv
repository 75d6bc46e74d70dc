module meq_regs_tb #(
  parameter int TAPS = 10,
  parameter int COUNT_BITS = 24
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] ID_ADDRESS         = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS    = 8'h04;
  localparam logic [7:0] STEP_ADDRESS       = 8'h08;
  localparam logic [7:0] LOOP_ADDRESS       = 8'h0C;
  localparam logic [7:0] COMMAND_ADDRESS    = 8'h10;
  localparam logic [7:0] STATUS_ADDRESS     = 8'h14;
  localparam logic [7:0] SYMBOLS_ADDRESS    = 8'h18;
  localparam logic [7:0] EVENTS_ADDRESS     = 8'h1C;
  localparam logic [7:0] TAP_SELECT_ADDRESS = 8'h20;
  localparam logic [7:0] TAP_I_ADDRESS      = 8'h24;
  localparam logic [7:0] TAP_Q_ADDRESS      = 8'h28;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE      = {16'h4D45, 8'h01, 8'(TAPS)};
  localparam logic [31:0] RESET_CONTROL = 32'h0000_0000;
  localparam logic [31:0] RESET_STEP    = 32'h0000_000C;
  localparam logic [31:0] RESET_LOOP    = 32'h0000_0B04;

  // READY rises this many clk cycles after the core reset ends
  localparam int INIT_CYCLES = 33;

  // aclk cycles from the first cycle of ARVALID, or of AWVALID and WVALID, to the first of RVALID or BVALID
  localparam int ACCESS_CYCLES = 2;

  localparam int AXI_LIMIT      = 200;
  localparam int FAILURE_LIMIT  = 20;
  localparam int SWEEP_OFFSETS  = 12;

  // the last count passes bit COUNT_BITS, so every lower bit is seen to set, hold and clear
  localparam logic [31:0] FINAL_COUNT = (32'h1 << COUNT_BITS) + 32'h1000;
  localparam int          WATCHDOG    = 2 * FINAL_COUNT + 1_000_000;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        reset = 1'b1;
  logic        areset = 1'b1;

  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic        ready = 1'b0;
  logic        running = 1'b0;
  logic        bank = 1'b0;
  logic        freeze;
  logic [4:0]  step;
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic        save_pending;
  logic        restore_pending;
  logic        save_taken = 1'b0;
  logic        restore_taken = 1'b0;
  logic        tap_request;
  logic [3:0]  tap_fir;
  logic [3:0]  tap_lane;
  logic        tap_done = 1'b0;
  logic [3:0]  tap_done_fir = '0;
  logic [3:0]  tap_done_lane = '0;
  logic [45:0] tap_done_data = '0;
  logic        symbol_pulse = 1'b0;
  logic        missed_pulse = 1'b0;
  logic        overrun_pulse = 1'b0;

  meq_regs #(
    .TAPS(TAPS)
  ) dut (.*);

  // clocks
  // aclk toggles on every rising clk edge, so its rising edges are aligned with every other one of clk

  initial
    forever begin
      #0.334;
      clk = 1'b1;
      aclk = ~aclk;
      #0.333;
      clk = 1'b0;
    end

  // failures

  int    failures = 0;
  int    checks = 0;
  string first_failure = "";
  string phase = "reset";
  int unsigned cycles = 0;

  task automatic finish_bench();
    $display("regs: %0d checks, %0d failed, TAPS %0d, %0d clk cycles", checks, failures, TAPS, cycles);
    if (failures == 0)
      $display("REGS PASS");
    else
      $display("REGS FAIL %0d checks failed, first: %s", failures, first_failure);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    if (failures == 1)
      first_failure = $sformatf("%s (%s)", message, phase);
    $error("%s (%s)", message, phase);
    if (failures >= FAILURE_LIMIT)
      finish_bench();
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  always @(posedge clk) begin
    cycles++;
    if (cycles == WATCHDOG) begin
      fail($sformatf("watchdog: still running after %0d clk cycles", WATCHDOG));
      finish_bench();
    end
  end

  // own random numbers, so that every simulator draws the same pulses

  int unsigned random_state = 32'h1F2E_3D4C;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // a second stream for the response delays, so that a read during counting leaves the pulses as drawn
  int unsigned hold_state = 32'h6A09_E667;

  function automatic int draw_hold();
    hold_state ^= hold_state << 13;
    hold_state ^= hold_state >> 17;
    hold_state ^= hold_state << 5;
    return int'(hold_state % 3);
  endfunction

  // reference counts, sampled like the register file on rising clk edges

  logic [31:0] expected_symbols = '0;
  logic [15:0] expected_missed = '0;
  logic [15:0] expected_overrun = '0;

  always @(posedge clk)
    if (reset) begin
      expected_symbols = '0;
      expected_missed = '0;
      expected_overrun = '0;
    end else begin
      if (symbol_pulse)
        expected_symbols++;
      if (missed_pulse && expected_missed != 16'hFFFF)
        expected_missed++;
      if (overrun_pulse && expected_overrun != 16'hFFFF)
        expected_overrun++;
    end

  // AXI4-Lite master
  // Inputs change at the falling clk edge in the high half of aclk, and outputs are read at the falling
  // clk edge just before the next rising aclk edge.

  bit axi_busy = 1'b0;
  bit port_watched = 1'b0;

  task automatic drive_point();
    @(negedge clk iff aclk === 1'b1);
  endtask

  task automatic sample_point();
    @(negedge clk iff aclk === 1'b0);
  endtask

  always @(negedge clk)
    if (aclk === 1'b0 && port_watched && !axi_busy &&
        {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail($sformatf("idle port shows awready %b wready %b arready %b bvalid %b rvalid %b", s_axi_awready,
                      s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int latency);
    bit          accepted;
    int          hold;
    logic [31:0] first_data;
    logic [1:0]  first_response;

    axi_busy = 1'b1;
    data = 'x;
    response = 'x;
    latency = -1;
    hold = draw_hold();

    drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;

    // request, counted in aclk cycles from the first with ARVALID
    accepted = 1'b0;
    for (int cycle = 0; latency < 0; cycle++) begin
      sample_point();
      check(s_axi_awready !== 1'b1 && s_axi_wready !== 1'b1, $sformatf("write handshake during a read of 0x%02h",
                                                                         address));
      if (s_axi_rvalid === 1'b1) begin
        check(accepted, $sformatf("RVALID before ARREADY for 0x%02h", address));
        latency = cycle;
      end else if (cycle == AXI_LIMIT) begin
        fail($sformatf("read of 0x%02h not answered after %0d aclk cycles", address, AXI_LIMIT));
        drive_point();
        s_axi_arvalid = 1'b0;
        axi_busy = 1'b0;
        return;
      end else begin
        if (s_axi_arready === 1'b1)
          accepted = 1'b1;
        drive_point();
        if (accepted)
          s_axi_arvalid = 1'b0;
      end
    end

    // response held until RREADY
    first_data = s_axi_rdata;
    first_response = s_axi_rresp;
    for (int held = 0; held <= hold; held++) begin
      drive_point();
      s_axi_rready = held == hold;
      sample_point();
      check(s_axi_rvalid === 1'b1 && s_axi_rdata === first_data && s_axi_rresp === first_response,
            $sformatf("read response of 0x%02h not held: rvalid %b rdata 0x%08h rresp %b", address, s_axi_rvalid,
                      s_axi_rdata, s_axi_rresp));
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    drive_point();
    s_axi_rready = 1'b0;
    sample_point();
    check(s_axi_rvalid === 1'b0, $sformatf("RVALID stays high after the read of 0x%02h was taken", address));
    axi_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output int latency);
    bit         accepted;
    int         hold;
    logic [1:0] first_response;

    axi_busy = 1'b1;
    response = 'x;
    latency = -1;
    hold = draw_hold();

    drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;

    accepted = 1'b0;
    for (int cycle = 0; latency < 0; cycle++) begin
      sample_point();
      check(s_axi_arready !== 1'b1, $sformatf("read handshake during a write to 0x%02h", address));
      check(s_axi_awready === s_axi_wready, $sformatf("AWREADY %b and WREADY %b differ", s_axi_awready,
                                                       s_axi_wready));
      if (s_axi_bvalid === 1'b1) begin
        check(accepted, $sformatf("BVALID before AWREADY for 0x%02h", address));
        latency = cycle;
      end else if (cycle == AXI_LIMIT) begin
        fail($sformatf("write to 0x%02h not answered after %0d aclk cycles", address, AXI_LIMIT));
        drive_point();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        axi_busy = 1'b0;
        return;
      end else begin
        if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
          accepted = 1'b1;
        drive_point();
        if (accepted) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
      end
    end

    first_response = s_axi_bresp;
    for (int held = 0; held <= hold; held++) begin
      drive_point();
      s_axi_bready = held == hold;
      sample_point();
      check(s_axi_bvalid === 1'b1 && s_axi_bresp === first_response,
            $sformatf("write response of 0x%02h not held: bvalid %b bresp %b", address, s_axi_bvalid, s_axi_bresp));
    end
    response = s_axi_bresp;
    drive_point();
    s_axi_bready = 1'b0;
    sample_point();
    check(s_axi_bvalid === 1'b0, $sformatf("BVALID stays high after the write to 0x%02h was taken", address));
    axi_busy = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    int         latency;

    axi_read(address, data, response, latency);
    check(latency == ACCESS_CYCLES, $sformatf("read of 0x%02h answered after %0d aclk cycles, expected %0d", address,
                                              latency, ACCESS_CYCLES));
    check(response === expected_response, $sformatf("read of 0x%02h answered %b, expected %b", address, response,
                                                    expected_response));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF,
                                input logic [1:0] expected_response = OKAY);
    logic [1:0] response;
    int         latency;

    axi_write(address, data, strobes, response, latency);
    check(latency == ACCESS_CYCLES, $sformatf("write to 0x%02h answered after %0d aclk cycles, expected %0d", address,
                                              latency, ACCESS_CYCLES));
    check(response === expected_response, $sformatf("write of 0x%08h to 0x%02h answered %b, expected %b", data,
                                                    address, response, expected_response));
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected,
                                input logic [1:0] expected_response = OKAY);
    logic [31:0] data;

    read_register(address, data, expected_response);
    check(data === expected, $sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic check_counters(input bit verbose = 1'b0);
    logic [31:0] data;

    read_register(SYMBOLS_ADDRESS, data);
    check(data === expected_symbols, $sformatf("SYMBOLS reads 0x%08h, expected 0x%08h", data, expected_symbols));
    if (verbose)
      $display("regs: SYMBOLS 0x%08h, expected 0x%08h", data, expected_symbols);
    check_register(EVENTS_ADDRESS, {expected_overrun, expected_missed});
  endtask

  task automatic check_settings(input logic [31:0] control, input logic [31:0] step_value,
                                input logic [31:0] loop);
    check_register(CONTROL_ADDRESS, control);
    check_register(STEP_ADDRESS, step_value);
    check_register(LOOP_ADDRESS, loop);
    check(freeze === control[0] && step === step_value[4:0] && kp === loop[4:0] && ki === loop[12:8],
          $sformatf("setting ports freeze %b step %0d kp %0d ki %0d, expected %b %0d %0d %0d", freeze, step, kp, ki,
                    control[0], step_value[4:0], loop[4:0], loop[12:8]));
  endtask

  // clk-domain stimulus

  task automatic clk_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // pulses the three counter inputs at random until the symbol count reaches target
  task automatic count_to(input logic [31:0] target);
    forever begin
      @(negedge clk);
      if (expected_symbols >= target)
        break;
      void'(draw());
      symbol_pulse = random_state[2:0] != 3'd0;
      missed_pulse = random_state[4:3] == 2'd0;
      overrun_pulse = random_state[7:5] == 3'd0;
    end
    symbol_pulse = 1'b0;
    missed_pulse = 1'b0;
    overrun_pulse = 1'b0;
  endtask

  task automatic pulse_events(input int missed_count, input int overrun_count);
    for (int i = 0; i < missed_count || i < overrun_count; i++) begin
      @(negedge clk);
      missed_pulse = i < missed_count;
      overrun_pulse = i < overrun_count;
    end
    @(negedge clk);
    missed_pulse = 1'b0;
    overrun_pulse = 1'b0;
  endtask

  // a read that meets counting may return any count between its request and its response
  task automatic read_symbols_live();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;

    low = expected_symbols;
    axi_read(SYMBOLS_ADDRESS, data, response, latency);
    high = expected_symbols;
    check(response === OKAY && latency == ACCESS_CYCLES,
          $sformatf("SYMBOLS read while counting answered %b after %0d aclk cycles", response, latency));
    check(data >= low && data <= high, $sformatf("SYMBOLS read while counting gives 0x%08h, outside 0x%08h to 0x%08h",
                                                 data, low, high));
  endtask

  task automatic core_reset();
    @(negedge clk);
    reset = 1'b1;
    ready = 1'b0;
    running = 1'b0;
    clk_cycles(8);
    reset = 1'b0;
    clk_cycles(INIT_CYCLES);
    ready = 1'b1;
    clk_cycles(8);
  endtask

  // same-cycle clear and count
  // One event is placed in each clk cycle of an EVENTS write in turn, and each result must be the count
  // before the clear or after it, switching once. The presets make an event lost to the clear in its own
  // cycle read as a third value.
  task automatic sweep_events_clear(input logic [3:0] strobes, input int missed_preset, input int overrun_preset,
                                    input logic [15:0] missed_before, input logic [15:0] missed_after,
                                    input logic [15:0] overrun_before, input logic [15:0] overrun_after);
    logic [31:0] data;
    logic [1:0]  response;
    int          latency;
    int          switch_offset;

    switch_offset = -1;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      write_register(EVENTS_ADDRESS, 32'hFFFF_FFFF);
      pulse_events(missed_preset, overrun_preset);
      check_register(EVENTS_ADDRESS, {16'(overrun_preset), 16'(missed_preset)});

      fork
        axi_write(EVENTS_ADDRESS, 32'hFFFF_FFFF, strobes, response, latency);
        begin
          drive_point();
          clk_cycles(offset);
          missed_pulse = 1'b1;
          overrun_pulse = 1'b1;
          @(negedge clk);
          missed_pulse = 1'b0;
          overrun_pulse = 1'b0;
        end
      join
      check(response === OKAY, $sformatf("EVENTS write with strobes %b answered %b", strobes, response));
      read_register(EVENTS_ADDRESS, data);

      if (data[15:0] === missed_before && data[31:16] === overrun_before)
        check(switch_offset < 0, $sformatf("EVENTS 0x%08h at offset %0d reads as before the clear after offset %0d",
                                           data, offset, switch_offset));
      else if (data[15:0] === missed_after && data[31:16] === overrun_after) begin
        if (switch_offset < 0)
          switch_offset = offset;
      end else
        fail($sformatf("EVENTS reads 0x%08h with strobes %b and an event at offset %0d, expected 0x%04h%04h or 0x%04h%04h",
                       data, strobes, offset, overrun_before, missed_before, overrun_after, missed_after));
    end
    check(switch_offset > 0, $sformatf("EVENTS clear sweep with strobes %b never met the write (switch at %0d)", strobes,
                                       switch_offset));
    $display("regs: EVENTS clear with strobes %b, event counted after the clear from offset %0d", strobes,
             switch_offset);

    write_register(EVENTS_ADDRESS, 32'hFFFF_FFFF);
    expected_missed = '0;
    expected_overrun = '0;
  endtask

  // the run

  logic [7:0]  unused_addresses [4] = '{8'h2C, 8'h30, 8'h80, 8'hFC};
  logic [7:0]  read_only_addresses [5] = '{ID_ADDRESS, STATUS_ADDRESS, SYMBOLS_ADDRESS, TAP_I_ADDRESS, TAP_Q_ADDRESS};
  logic [31:0] read_only_values [5];
  logic [31:0] checkpoints [$];
  logic [31:0] data;
  logic [1:0]  response;
  int          latency;

  initial begin
    // resets, then the port stays shut until READY
    clk_cycles(6);
    drive_point();
    areset = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    port_watched = 1'b1;
    phase = "port before ready";
    fork
      axi_read(ID_ADDRESS, data, response, latency);
      begin
        repeat (INIT_CYCLES / 2)
          begin
            sample_point();
            check(s_axi_arready !== 1'b1 && s_axi_rvalid !== 1'b1, "read accepted before READY");
          end
        @(negedge clk);
        ready = 1'b1;
      end
    join
    check(response === OKAY && data === ID_VALUE, $sformatf("first read after READY gives 0x%08h, answered %b", data,
                                                            response));
    check(latency > INIT_CYCLES / 2 && latency <= INIT_CYCLES / 2 + 4,
          $sformatf("first read answered %0d aclk cycles after its request, READY rose after %0d", latency,
                    INIT_CYCLES / 2));

    // reset values
    phase = "reset values";
    check_register(ID_ADDRESS, ID_VALUE);
    check_settings(RESET_CONTROL, RESET_STEP, RESET_LOOP);
    check_register(COMMAND_ADDRESS, 32'h0);
    check(save_pending === 1'b0 && restore_pending === 1'b0 && tap_request === 1'b0,
          $sformatf("request ports after reset: save %b restore %b tap %b", save_pending, restore_pending, tap_request));
    check_register(STATUS_ADDRESS, 32'h1);
    check_counters();

    // addresses: bits [1:0] ignored, unused offsets answered SLVERR with zero data
    phase = "addresses";
    check_register(ID_ADDRESS | 8'h3, ID_VALUE);
    check_register(SYMBOLS_ADDRESS | 8'h2, 32'h0);
    foreach (unused_addresses[i]) begin
      check_register(unused_addresses[i], 32'h0, SLVERR);
      write_register(unused_addresses[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end

    // STATUS follows its inputs
    phase = "status";
    running = 1'b1;
    bank = 1'b1;
    check_register(STATUS_ADDRESS, 32'h7);
    bank = 1'b0;
    check_register(STATUS_ADDRESS, 32'h3);

    // settings with byte strobes
    phase = "settings";
    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
    write_register(STEP_ADDRESS, 32'hFFFF_FF03, 4'b0001);
    write_register(LOOP_ADDRESS, 32'hFFFF_FFFF, 4'b1100);
    check_settings(32'h1, 32'h3, RESET_LOOP);
    write_register(LOOP_ADDRESS, 32'h0000_1A15);
    write_register(LOOP_ADDRESS, 32'h0000_0700, 4'b0010);
    write_register(STEP_ADDRESS, 32'h0000_001F, 4'b1110);
    check_settings(32'h1, 32'h3, 32'h0000_0715);

    // tap lane bound
    phase = "tap select";
    write_register(TAP_SELECT_ADDRESS, {20'h0, 4'(TAPS), 4'h0, 4'h3}, 4'hF, SLVERR);
    write_register(TAP_SELECT_ADDRESS, 32'h0000_0F00, 4'b0010, SLVERR);
    check(tap_request === 1'b0, "a lane of TAPS or more starts a readback");
    check_register(STATUS_ADDRESS, 32'h3);
    write_register(TAP_SELECT_ADDRESS, {20'h0, 4'(TAPS - 1), 4'h0, 4'h5});
    check_register(TAP_SELECT_ADDRESS, {20'h0, 4'(TAPS - 1), 4'h0, 4'h5});
    check_register(STATUS_ADDRESS, 32'h13);
    check(tap_request === 1'b1 && tap_lane === 4'(TAPS - 1) && tap_fir === 4'h5,
          $sformatf("readback request ports: request %b lane %0d fir %0d", tap_request, tap_lane, tap_fir));

    // EVENTS: byte clears against an event in every cycle of the write
    phase = "events clear";
    sweep_events_clear(4'b1001, 'h00FF, 'h01FF, 16'h0100, 16'h0001, 16'h0000, 16'h0100);
    sweep_events_clear(4'b0110, 'h01FF, 'h00FF, 16'h0000, 16'h0100, 16'h0100, 16'h0001);
    check_counters();

    // read-only registers keep their value
    phase = "read-only";
    foreach (read_only_addresses[i]) begin
      read_register(read_only_addresses[i], read_only_values[i]);
      write_register(read_only_addresses[i], ~read_only_values[i]);
    end
    foreach (read_only_addresses[i])
      check_register(read_only_addresses[i], read_only_values[i]);
    check_register(ID_ADDRESS, ID_VALUE);
    check_counters();

    // symbol counter: every carry up to bit COUNT_BITS, seen from both sides, and every 2^16 symbols
    for (int k = 0; k <= COUNT_BITS; k++) begin
      checkpoints.push_back((32'h1 << k) - 32'h1);
      checkpoints.push_back(32'h1 << k);
    end
    for (logic [31:0] count = 32'h1_0000; count < FINAL_COUNT; count += 32'h1_0000)
      checkpoints.push_back(count);
    checkpoints.push_back(32'h0008_0001);
    checkpoints.push_back(32'h0008_0101);
    checkpoints.push_back(FINAL_COUNT);
    checkpoints.sort();
    checkpoints = checkpoints.unique();

    phase = "symbol counter";
    $display("regs: counting to 0x%08h over %0d checkpoints", FINAL_COUNT, checkpoints.size());
    foreach (checkpoints[i]) begin
      if (checkpoints[i] == expected_symbols)
        continue;
      phase = $sformatf("symbol counter, to 0x%08h", checkpoints[i]);
      if (checkpoints[i] - expected_symbols > 32'd1024)
        fork
          count_to(checkpoints[i]);
          begin
            clk_cycles(int'(draw() % 256));
            read_symbols_live();
          end
        join
      else
        count_to(checkpoints[i]);
      clk_cycles(2);
      check_counters((checkpoints[i] >= 32'h0007_FFFF && checkpoints[i] <= 32'h0008_0001) ||
                     checkpoints[i] >= (32'h1 << COUNT_BITS) - 32'h1);

      // writes to SYMBOLS are ignored, once bit 19 is set and once it is clear again
      if (checkpoints[i] == 32'h0008_0001 || checkpoints[i] == FINAL_COUNT) begin
        write_register(SYMBOLS_ADDRESS, ~expected_symbols);
        write_register(SYMBOLS_ADDRESS, 32'h0, 4'b0100);
        check_counters();
      end
    end
    check(expected_missed == 16'hFFFF && expected_overrun == 16'hFFFF,
          $sformatf("EVENTS not driven to saturation: 0x%04h%04h", expected_overrun, expected_missed));

    // an AXI reset keeps every register, and the counters count through it
    phase = "axi reset";
    fork
      count_to(expected_symbols + 32'd500);
      begin
        drive_point();
        port_watched = 1'b0;
        areset = 1'b1;
        repeat (4)
          drive_point();
        areset = 1'b0;
        sample_point();
        port_watched = 1'b1;
      end
    join
    clk_cycles(2);
    check_counters(1'b1);
    check_settings(32'h1, 32'h3, 32'h0000_0715);

    // a core reset returns every register to its reset value, and counting starts again from zero
    phase = "core reset";
    core_reset();
    check_register(ID_ADDRESS, ID_VALUE);
    check_settings(RESET_CONTROL, RESET_STEP, RESET_LOOP);
    check_register(COMMAND_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, 32'h1);
    check_counters();
    count_to(32'd3);
    clk_cycles(2);
    check_counters(1'b1);
    check(expected_symbols == 32'd3, "reference count after the core reset");

    phase = "end";
    finish_bench();
  end

endmodule
