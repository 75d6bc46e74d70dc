module amberjack_meq_restart_tb;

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

  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [31:0] RESET_CONTROL = 32'h0000_0000;
  localparam logic [31:0] RESET_STEP    = 32'h0000_000C;
  localparam logic [31:0] RESET_LOOP    = 32'h0000_0B04;

  localparam logic [31:0] STATUS_READY       = 32'h01;
  localparam logic [31:0] STATUS_RUNNING     = 32'h02;
  localparam logic [31:0] STATUS_BANK        = 32'h04;
  localparam logic [31:0] STATUS_TAP_VALID   = 32'h08;
  localparam logic [31:0] STATUS_TAP_PENDING = 32'h10;

  localparam logic [31:0] SAVE    = 32'h1;
  localparam logic [31:0] RESTORE = 32'h2;

  localparam int TAP_ONE = 1 << 21;

  localparam int UNITS     = 3;
  localparam int REFERENCE = 0;
  localparam int RESTARTED = 1;
  localparam int PULSED    = 2;

  localparam logic [UNITS-1:0] ALL_UNITS     = 3'b111;
  localparam logic [UNITS-1:0] RESTART_UNITS = 3'b110;

  // inputs change this long after a rising clk edge
  localparam realtime EDGE_NS = 0.02;

  localparam int OFFER_EDGES    = 200;
  localparam int RESPONSE_EDGES = 50;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         aresetn = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  logic         rst_n [UNITS];
  logic         smp_valid [UNITS];
  logic [159:0] smp_data [UNITS];
  logic         smp_en [UNITS];
  logic         sym_valid [UNITS];
  logic [135:0] sym_data [UNITS];
  logic [7:0]   s_axi_awaddr [UNITS];
  logic         s_axi_awvalid [UNITS];
  logic         s_axi_awready [UNITS];
  logic [31:0]  s_axi_wdata [UNITS];
  logic [3:0]   s_axi_wstrb [UNITS];
  logic         s_axi_wvalid [UNITS];
  logic         s_axi_wready [UNITS];
  logic [1:0]   s_axi_bresp [UNITS];
  logic         s_axi_bvalid [UNITS];
  logic         s_axi_bready [UNITS];
  logic [7:0]   s_axi_araddr [UNITS];
  logic         s_axi_arvalid [UNITS];
  logic         s_axi_arready [UNITS];
  logic [31:0]  s_axi_rdata [UNITS];
  logic [1:0]   s_axi_rresp [UNITS];
  logic         s_axi_rvalid [UNITS];
  logic         s_axi_rready [UNITS];
  logic [7:0]   scan_out [UNITS];

  initial begin
    for (int u = 0; u < UNITS; u++) begin
      rst_n[u] = 1'b1;
      smp_valid[u] = 1'b0;
      smp_data[u] = '0;
      smp_en[u] = 1'b1;
      s_axi_awaddr[u] = '0;
      s_axi_awvalid[u] = 1'b0;
      s_axi_wdata[u] = '0;
      s_axi_wstrb[u] = '0;
      s_axi_wvalid[u] = 1'b0;
      s_axi_bready[u] = 1'b1;
      s_axi_araddr[u] = '0;
      s_axi_arvalid[u] = 1'b0;
      s_axi_rready[u] = 1'b1;
    end
  end

`ifndef MEQ_DUT
  `define MEQ_DUT amberjack_meq
`endif

`define MEQ_PORTS(u) \
    .clk          (clk), \
    .rst_n        (rst_n[u]), \
    .aclk         (aclk), \
    .aresetn      (aresetn), \
    .smp_valid    (smp_valid[u]), \
    .smp_data     (smp_data[u]), \
    .smp_en       (smp_en[u]), \
    .sym_valid    (sym_valid[u]), \
    .sym_data     (sym_data[u]), \
    .s_axi_awaddr (s_axi_awaddr[u]), \
    .s_axi_awvalid(s_axi_awvalid[u]), \
    .s_axi_awready(s_axi_awready[u]), \
    .s_axi_wdata  (s_axi_wdata[u]), \
    .s_axi_wstrb  (s_axi_wstrb[u]), \
    .s_axi_wvalid (s_axi_wvalid[u]), \
    .s_axi_wready (s_axi_wready[u]), \
    .s_axi_bresp  (s_axi_bresp[u]), \
    .s_axi_bvalid (s_axi_bvalid[u]), \
    .s_axi_bready (s_axi_bready[u]), \
    .s_axi_araddr (s_axi_araddr[u]), \
    .s_axi_arvalid(s_axi_arvalid[u]), \
    .s_axi_arready(s_axi_arready[u]), \
    .s_axi_rdata  (s_axi_rdata[u]), \
    .s_axi_rresp  (s_axi_rresp[u]), \
    .s_axi_rvalid (s_axi_rvalid[u]), \
    .s_axi_rready (s_axi_rready[u]), \
    .scan_en      (scan_en), \
    .scan_in      (scan_in), \
    .scan_out     (scan_out[u])

  // fresh from power-up, held in reset until the others are released
  `MEQ_DUT reference (`MEQ_PORTS(0));

  // rst_n low for several cycles in mid-traffic
  `MEQ_DUT restarted (`MEQ_PORTS(1));

  // a rst_n pulse that spans no rising clk edge
  `MEQ_DUT pulsed (`MEQ_PORTS(2));

`undef MEQ_PORTS

  // failures

  int    failures = 0;
  string test_name = "";
  int    clk_edges = 0;
  int    aclk_edges = 0;
  string unit_names [UNITS] = '{"reference", "restarted", "pulsed"};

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

  // clocks

  real     period_ns = 0.6667;
  realtime clk_period = 0.0;
  int      watchdog_edges = 12000;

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
      clk_edges++;
      if (clk_edges > watchdog_edges) begin
        fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, watchdog_edges));
        finish_bench();
      end
      // the ports are sampled in the time step of the edge, before any register moves
      check_symbols();
      if (aclk == 1'b0) begin
        aclk_edges++;
        sample_ports();
      end
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // symbols

  bit compare_on = 1'b0;
  bit traffic_sent = 1'b0;
  int symbols = 0;
  int history_symbols = 0;
  int release_edge = 0;

  // phase of the next enabled cycle of each unit, from its own sym_valid (phase 11)
  int next_phase [UNITS];
  bit enabled_now [UNITS];

  function automatic string field_name(input int field);
    case (field)
      0:       return "equalized I";
      1:       return "equalized Q";
      2:       return "decision I";
      default: return "decision Q";
    endcase
  endfunction

  function automatic logic [11:0] field_value(input logic [135:0] data, input int stream, input int field);
    logic [33:0] word;

    word = data[34 * stream +: 34];
    case (field)
      0:       return word[11:0];
      1:       return word[23:12];
      2:       return 12'(word[28:24]);
      default: return 12'(word[33:29]);
    endcase
  endfunction

  function automatic void check_symbols();
    for (int u = 0; u < UNITS; u++) begin
      if (sym_valid[u] === 1'b1)
        next_phase[u] = 12;
      else if (enabled_now[u])
        next_phase[u] = (next_phase[u] + 1) % 16;
      enabled_now[u] = smp_en[u] === 1'b1;
    end
    if (!compare_on) begin
      if (sym_valid[RESTARTED] === 1'b1)
        history_symbols++;
      return;
    end

    for (int u = 0; u < UNITS; u++)
      if (sym_valid[u] !== 1'b0 && !traffic_sent)
        fail($sformatf("%s: sym_valid %b before the first pair after the release", unit_names[u], sym_valid[u]));
    for (int u = 1; u < UNITS; u++) begin
      if (sym_valid[u] !== sym_valid[REFERENCE]) begin
        fail($sformatf("%s symbol %0d: sym_valid %b, reference %b, %0d clk edges after the release", unit_names[u],
                       symbols, sym_valid[u], sym_valid[REFERENCE], clk_edges - release_edge));
      end else if (sym_valid[u] === 1'b1) begin
        for (int stream = 0; stream < 4; stream++)
          for (int field = 0; field < 4; field++)
            if (field_value(sym_data[u], stream, field) !== field_value(sym_data[REFERENCE], stream, field))
              fail($sformatf("%s symbol %0d stream %0d %s: 0x%03h, reference 0x%03h", unit_names[u], symbols, stream,
                             field_name(field), field_value(sym_data[u], stream, field),
                             field_value(sym_data[REFERENCE], stream, field)));
      end
    end
    if (sym_valid[REFERENCE] === 1'b1)
      symbols++;
  endfunction

  task automatic wait_symbols(input int count);
    wait (symbols >= count);
  endtask

  task automatic wait_history_symbols(input int count);
    wait (history_symbols >= count);
  endtask

  // sample port
  //
  // A pair goes out every 16 enabled cycles. The reference sees no pair before the release, and from
  // the release on every unit gets the same inputs.

  bit          lockstep = 1'b0;
  bit          traffic = 1'b0;
  bit          paused = 1'b0;
  bit          gaps = 1'b0;
  bit          junk = 1'b0;
  int          enabled_count = 0;
  int          pair_count = 0;
  int          skip_pair = -1;
  int          extra_pair = -1;
  int unsigned stream_seed = 1;
  int unsigned drive_count = 0;

  function automatic int unsigned mix(input int unsigned a, input int unsigned b);
    int unsigned x;

    x = a * 32'h9E37_79B1 ^ b;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA77;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE3D;
    return x ^ (x >> 16);
  endfunction

  // 1024-QAM levels of the input grid with a little noise
  function automatic logic [159:0] pair_data(input int unsigned seed, input int q);
    logic [159:0] data;
    int unsigned  draw;
    int           value;

    for (int part = 0; part < 16; part++) begin
      draw = mix(seed + 32'(q), 32'(part));
      value = 16 * int'(draw & 31) - 248 + int'((draw >> 5) % 7) - 3;
      data[10 * part +: 10] = 10'(value);
    end
    return data;
  endfunction

  function automatic void drive_samples();
    bit           enable;
    bit           valid;
    logic [159:0] data;

    drive_count++;
    enable = !paused && !(gaps && mix(stream_seed, drive_count) % 11 == 0);
    valid = 1'b0;
    data = {mix(drive_count, 1), mix(drive_count, 2), mix(drive_count, 3), mix(drive_count, 4), mix(drive_count, 5)};
    if (traffic && enable) begin
      if (enabled_count % 16 == 0) begin
        valid = pair_count != skip_pair;
        data = pair_data(stream_seed, pair_count);
        pair_count++;
        traffic_sent = 1'b1;
      end else if (enabled_count % 16 == 4 && pair_count - 1 == extra_pair) begin
        valid = 1'b1;
        data = pair_data(~stream_seed, pair_count);
      end
      enabled_count++;
    end else if (junk && drive_count % 8 == 3) begin
      valid = 1'b1;
    end

    for (int u = 0; u < UNITS; u++) begin
      if (lockstep || u != REFERENCE) begin
        smp_en[u] = enable;
        smp_valid[u] = valid;
        smp_data[u] = data;
      end
    end
  endfunction

  always @(posedge clk) begin
    #(EDGE_NS);
    drive_samples();
  end

  function automatic void new_stream(input int unsigned seed);
    traffic = 1'b0;
    enabled_count = 0;
    pair_count = 0;
    skip_pair = -1;
    extra_pair = -1;
    stream_seed = seed;
    traffic_sent = 1'b0;
  endfunction

  // AXI4-Lite port of every unit at each rising aclk edge

  bit         write_taken_now [UNITS];
  bit         read_taken_now [UNITS];
  bit         write_answered_now [UNITS];
  bit         read_answered_now [UNITS];
  logic [1:0] response_now [UNITS];
  logic [31:0] data_now [UNITS];

  function automatic void sample_ports();
    for (int u = 0; u < UNITS; u++) begin
      write_taken_now[u] = s_axi_awvalid[u] === 1'b1 && s_axi_wvalid[u] === 1'b1 && s_axi_awready[u] === 1'b1 &&
                           s_axi_wready[u] === 1'b1;
      read_taken_now[u] = s_axi_arvalid[u] === 1'b1 && s_axi_arready[u] === 1'b1;
      write_answered_now[u] = s_axi_bvalid[u] === 1'b1 && s_axi_bready[u] === 1'b1;
      read_answered_now[u] = s_axi_rvalid[u] === 1'b1 && s_axi_rready[u] === 1'b1;
      response_now[u] = write_answered_now[u] ? s_axi_bresp[u] : s_axi_rresp[u];
      data_now[u] = s_axi_rdata[u];
    end
  endfunction

  // AXI4-Lite master
  //
  // The same access goes to every unit of a set at once, and each unit must take it at the same edge and
  // answer it alike. One process serves every access, because Verilator inlines a task at each call and
  // a bench of many calls then takes long to compile.

  function automatic string register_name(input logic [7:0] address);
    case (address)
      ID_ADDRESS:         return "ID";
      CONTROL_ADDRESS:    return "CONTROL";
      STEP_ADDRESS:       return "STEP";
      LOOP_ADDRESS:       return "LOOP";
      COMMAND_ADDRESS:    return "COMMAND";
      STATUS_ADDRESS:     return "STATUS";
      SYMBOLS_ADDRESS:    return "SYMBOLS";
      EVENTS_ADDRESS:     return "EVENTS";
      TAP_SELECT_ADDRESS: return "TAP_SELECT";
      TAP_I_ADDRESS:      return "TAP_I";
      TAP_Q_ADDRESS:      return "TAP_Q";
      default:            return $sformatf("0x%02h", address);
    endcase
  endfunction

  task automatic next_edge();
    @(posedge aclk);
    #(EDGE_NS);
  endtask

  bit               request_on = 1'b0;
  logic [UNITS-1:0] request_units;
  bit               request_write;
  logic [7:0]       request_address;
  logic [31:0]      request_value;
  bit               request_check;
  logic [31:0]      request_expected;
  string            request_when;
  logic [31:0]      request_data;

  task automatic serve();
    bit          taken [UNITS];
    bit          answered [UNITS];
    logic [1:0]  response [UNITS];
    logic [31:0] data [UNITS];
    int          taken_edge [UNITS];
    bit          done;
    int          first;
    string       kind;
    string       name;

    kind = request_write ? "write" : "read";
    name = register_name(request_address);
    first = -1;
    for (int u = 0; u < UNITS; u++) begin
      taken[u] = !request_units[u];
      answered[u] = !request_units[u];
      response[u] = 'x;
      data[u] = 'x;
      taken_edge[u] = -1;
      if (request_units[u] && first < 0)
        first = u;
      if (request_units[u] && request_write) begin
        s_axi_awaddr[u] = request_address;
        s_axi_wdata[u] = request_value;
        s_axi_wstrb[u] = 4'hF;
        s_axi_awvalid[u] = 1'b1;
        s_axi_wvalid[u] = 1'b1;
      end else if (request_units[u]) begin
        s_axi_araddr[u] = request_address;
        s_axi_arvalid[u] = 1'b1;
      end
    end

    done = 1'b0;
    for (int waited = 0; waited < OFFER_EDGES + RESPONSE_EDGES && !done; waited++) begin
      @(posedge aclk);
      for (int u = 0; u < UNITS; u++) begin
        if (!taken[u] && (request_write ? write_taken_now[u] : read_taken_now[u])) begin
          taken[u] = 1'b1;
          taken_edge[u] = aclk_edges;
        end else if (taken[u] && !answered[u] && (request_write ? write_answered_now[u] : read_answered_now[u])) begin
          answered[u] = 1'b1;
          response[u] = response_now[u];
          data[u] = data_now[u];
        end
      end
      #(EDGE_NS);
      done = 1'b1;
      for (int u = 0; u < UNITS; u++) begin
        if (taken[u]) begin
          s_axi_awvalid[u] = 1'b0;
          s_axi_wvalid[u] = 1'b0;
          s_axi_arvalid[u] = 1'b0;
        end
        done &= answered[u];
      end
    end

    request_data = first >= 0 ? data[first] : 'x;
    for (int u = 0; u < UNITS; u++) begin
      if (!request_units[u])
        continue;
      if (!taken[u])
        fail($sformatf("%s: %s of %s not taken", unit_names[u], kind, name));
      else if (!answered[u])
        fail($sformatf("%s: %s of %s not answered", unit_names[u], kind, name));
      else if (response[u] !== OKAY)
        fail($sformatf("%s: %s of %s answered %b", unit_names[u], kind, name, response[u]));
      else if (u != first && taken_edge[u] != taken_edge[first])
        fail($sformatf("%s: %s of %s taken at aclk edge %0d, %s at %0d", unit_names[u], kind, name, taken_edge[u],
                       unit_names[first], taken_edge[first]));
      else if (u != first && !request_write && data[u] !== data[first])
        fail($sformatf("%s: %s reads 0x%08h, %s 0x%08h", unit_names[u], name, data[u], unit_names[first], data[first]));
    end
    if (request_check && request_data !== request_expected)
      fail($sformatf("%s reads 0x%08h %s, expected 0x%08h", name, request_data, request_when, request_expected));
  endtask

  always begin
    wait (request_on);
    serve();
    request_on = 1'b0;
  end

  task automatic access(input logic [UNITS-1:0] units, input bit write, input logic [7:0] address,
                        input logic [31:0] value, input bit check, input logic [31:0] expected, input string when,
                        output logic [31:0] data);
    request_units = units;
    request_write = write;
    request_address = address;
    request_value = value;
    request_check = check;
    request_expected = expected;
    request_when = when;
    request_on = 1'b1;
    wait (!request_on);
    data = request_data;
  endtask

  task automatic write_register(input logic [UNITS-1:0] units, input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;

    access(units, 1'b1, address, value, 1'b0, '0, "", data);
  endtask

  task automatic read_register(input logic [UNITS-1:0] units, input logic [7:0] address, output logic [31:0] data);
    access(units, 1'b0, address, '0, 1'b0, '0, "", data);
  endtask

  task automatic check_register(input logic [UNITS-1:0] units, input logic [7:0] address,
                                input logic [31:0] expected, input string when);
    logic [31:0] data;

    access(units, 1'b0, address, '0, 1'b1, expected, when, data);
  endtask

  // tap readback

  int taps = 0;
  int centre = 0;

  function automatic logic [45:0] identity_tap(input int lane, input int fir);
    return (lane == centre && fir % 5 == 0) ? 46'(TAP_ONE) : 46'd0;
  endfunction

  function automatic string tap_text(input logic [45:0] tap);
    return $sformatf("(I %0d, Q %0d)", $signed(tap[22:0]), $signed(tap[45:23]));
  endfunction

  task automatic request_tap(input logic [UNITS-1:0] units, input int lane, input int fir);
    write_register(units, TAP_SELECT_ADDRESS, 32'(lane) << 8 | 32'(fir));
  endtask

  task automatic read_tap(input logic [UNITS-1:0] units, input int lane, input int fir, output logic [45:0] tap);
    logic [31:0] status;
    logic [31:0] tap_i;
    logic [31:0] tap_q;

    status = '0;
    for (int polls = 0; polls < 100 && status[3] !== 1'b1; polls++)
      read_register(units, STATUS_ADDRESS, status);
    if (status[3] !== 1'b1)
      fail($sformatf("readback of lane %0d FIR %0d did not complete", lane, fir));
    read_register(units, TAP_I_ADDRESS, tap_i);
    read_register(units, TAP_Q_ADDRESS, tap_q);
    tap = {tap_q[22:0], tap_i[22:0]};
  endtask

  task automatic readback(input logic [UNITS-1:0] units, input int lane, input int fir, output logic [45:0] tap);
    request_tap(units, lane, fir);
    read_tap(units, lane, fir, tap);
  endtask

  // resets

  int fall_edge = 0;

  task automatic power_up();
    logic [31:0] id;

    // resets fall at 0.1 ns, because a level held from time 0 gives the asynchronous clears no edge
    #0.1;
    for (int u = 0; u < UNITS; u++)
      rst_n[u] = 1'b0;
    aresetn = 1'b0;
    repeat (12)
      @(posedge clk);
    #(EDGE_NS);
    aresetn = 1'b1;
    repeat (4)
      @(posedge clk);
    #(EDGE_NS);
    rst_n[RESTARTED] = 1'b1;
    rst_n[PULSED] = 1'b1;
    next_edge();
    check_register(RESTART_UNITS, STATUS_ADDRESS, STATUS_READY, "after power-up");
    read_register(RESTART_UNITS, ID_ADDRESS, id);
    taps = int'(id[7:0]);
    centre = 2 * (taps / 4) + 1;
    if (id[31:8] !== 24'h4D4501 || taps < 6 || taps > 16)
      fail($sformatf("ID reads 0x%08h", id));
  endtask

  // rst_n of restarted falls now. After the given number of clk edges, pulsed gets a pulse of the given
  // width that ends offset ns after the last edge, and all three are released at its end.
  task automatic restart(input int edges, input realtime offset, input realtime width, input string where);
    int pulse_edge;

    fall_edge = clk_edges;
    rst_n[RESTARTED] = 1'b0;
    $display("restarted: rst_n falls %0d ps after clk edge %0d, next enabled phase %0d, %s", int'(EDGE_NS * 1000.0),
             fall_edge, next_phase[RESTARTED], where);

    repeat (edges)
      @(posedge clk);
    #(offset - width);
    pulse_edge = clk_edges;
    rst_n[PULSED] = 1'b0;
    $display("pulsed: rst_n low for %0d ps from %0d ps after clk edge %0d, next enabled phase %0d",
             int'(width * 1000.0), int'((offset - width) * 1000.0), pulse_edge, next_phase[PULSED]);
    #(width);
    if (clk_edges != pulse_edge)
      fail($sformatf("clk rose %0d times in the rst_n pulse of pulsed", clk_edges - pulse_edge));

    // every unit is released at once, so that all come out of init together
    lockstep = 1'b1;
    new_stream(32'h2545_F491);
    compare_on = 1'b1;
    release_edge = clk_edges;
    for (int u = 0; u < UNITS; u++)
      rst_n[u] = 1'b1;

    // valids in reset and init are ignored, but READY rises at the 37th clk edge after the release and a
    // valid registered after it would start traffic
    junk = 1'b1;
    fork
      begin
        repeat (30)
          @(posedge clk);
        junk = 1'b0;
      end
    join_none
    $display("all units released %0d ps after clk edge %0d (%0d clk cycles after the fall), aclk %b", int'(offset * 1000.0),
             release_edge, release_edge - fall_edge, aclk);
  endtask

  // traffic before the restart
  //
  // Both restarted units adapt away from the initial taps, with settings, events, a save and a readback
  // that leave every register away from its reset value.
  task automatic history();
    logic [45:0] tap;
    logic [31:0] data;

    write_register(RESTART_UNITS, STEP_ADDRESS, 32'd5);
    write_register(RESTART_UNITS, LOOP_ADDRESS, 32'h0000_0A03);
    new_stream(32'h1B87_3593);
    skip_pair = 14;
    extra_pair = 22;
    gaps = 1'b1;
    traffic = 1'b1;

    wait_history_symbols(20);
    write_register(RESTART_UNITS, COMMAND_ADDRESS, SAVE);
    wait_history_symbols(48);

    readback(RESTART_UNITS, centre, 0, tap);
    $display("before the restart: tap of lane %0d FIR 0 %s", centre, tap_text(tap));
    if (tap === identity_tap(centre, 0))
      fail($sformatf("tap of lane %0d FIR 0 still %s after %0d symbols", centre, tap_text(tap), history_symbols));
    readback(RESTART_UNITS, 3, 0, tap);
    $display("before the restart: tap of lane 3 FIR 0 %s", tap_text(tap));
    if (tap === identity_tap(3, 0))
      fail($sformatf("tap of lane 3 FIR 0 still %s after %0d symbols", tap_text(tap), history_symbols));

    check_register(RESTART_UNITS, STATUS_ADDRESS, STATUS_READY | STATUS_RUNNING | STATUS_BANK | STATUS_TAP_VALID,
                   "before the restart");
    check_register(RESTART_UNITS, EVENTS_ADDRESS, 32'h0001_0001, "before the restart");
    read_register(RESTART_UNITS, SYMBOLS_ADDRESS, data);
    if (data == 0)
      fail("SYMBOLS reads 0 before the restart");
    gaps = 1'b0;
  endtask

  // from the release on, every unit gets the same inputs at the same time

  task automatic after_release(input bit enable_low);
    logic [45:0] tap;
    logic [45:0] first_tap;
    logic [31:0] data;
    logic [31:0] id;
    int          pairs;

    // every register back at its reset value, as after power-up
    next_edge();
    check_register(ALL_UNITS, STATUS_ADDRESS, STATUS_READY, "after the release");
    read_register(ALL_UNITS, ID_ADDRESS, id);
    check_register(ALL_UNITS, CONTROL_ADDRESS, RESET_CONTROL, "after the release");
    check_register(ALL_UNITS, STEP_ADDRESS, RESET_STEP, "after the release");
    check_register(ALL_UNITS, LOOP_ADDRESS, RESET_LOOP, "after the release");
    check_register(ALL_UNITS, COMMAND_ADDRESS, 32'h0, "after the release");
    check_register(ALL_UNITS, SYMBOLS_ADDRESS, 32'h0, "after the release");
    check_register(ALL_UNITS, EVENTS_ADDRESS, 32'h0, "after the release");
    read_register(ALL_UNITS, TAP_SELECT_ADDRESS, data);
    check_register(ALL_UNITS, TAP_I_ADDRESS, 32'h0, "after the release");
    check_register(ALL_UNITS, TAP_Q_ADDRESS, 32'h0, "after the release");

    // a readback requested before the first pair is served in the priming frame
    request_tap(ALL_UNITS, 3, 0);
    check_register(ALL_UNITS, STATUS_ADDRESS, STATUS_READY | STATUS_TAP_PENDING, "with a readback waiting for traffic");
    write_register(ALL_UNITS, STEP_ADDRESS, 32'd6);
    write_register(ALL_UNITS, LOOP_ADDRESS, 32'h0000_0C05);
    skip_pair = 31;
    extra_pair = 43;
    gaps = 1'b1;
    traffic = 1'b1;
    if (enable_low)
      paused = 1'b0;

    read_tap(ALL_UNITS, 3, 0, first_tap);
    if (first_tap !== identity_tap(3, 0))
      fail($sformatf("tap of lane 3 FIR 0 reads %s in the priming frame, expected %s", tap_text(first_tap),
                     tap_text(identity_tap(3, 0))));
    readback(ALL_UNITS, centre, 0, tap);
    $display("after the release: tap of lane 3 FIR 0 %s, of lane %0d FIR 0 %s", tap_text(first_tap), centre,
             tap_text(tap));

    // settings, save, freeze and restore, the same for all
    wait_symbols(12);
    write_register(ALL_UNITS, COMMAND_ADDRESS, SAVE);
    wait_symbols(24);
    write_register(ALL_UNITS, CONTROL_ADDRESS, 32'h1);
    readback(ALL_UNITS, taps - 1, 15, tap);
    wait_symbols(34);
    write_register(ALL_UNITS, CONTROL_ADDRESS, 32'h0);
    wait_symbols(46);
    write_register(ALL_UNITS, COMMAND_ADDRESS, RESTORE);
    readback(ALL_UNITS, 7 % taps, 0, tap);
    wait_symbols(56);
    write_register(ALL_UNITS, STEP_ADDRESS, 32'd8);
    write_register(ALL_UNITS, LOOP_ADDRESS, RESET_LOOP);
    wait_symbols(72);

    for (int lane = 0; lane < taps; lane += 3) begin
      readback(ALL_UNITS, lane, (lane * 5) % 16, tap);
      $display("after %0d symbols: tap of lane %0d FIR %0d %s", symbols, lane, (lane * 5) % 16, tap_text(tap));
    end
    readback(ALL_UNITS, 3, 0, tap);
    $display("after %0d symbols: tap of lane 3 FIR 0 %s", symbols, tap_text(tap));

    // the stream stops with the enable low, so that no take misses a pair
    paused = 1'b1;
    gaps = 1'b0;
    repeat (8)
      @(posedge clk);
    traffic = 1'b0;
    pairs = pair_count;
    repeat (40)
      @(posedge clk);

    for (logic [7:0] address = CONTROL_ADDRESS; address <= TAP_Q_ADDRESS; address += 4)
      read_register(ALL_UNITS, address, data);
    check_register(ALL_UNITS, SYMBOLS_ADDRESS, 32'(symbols), "at the end");
    if (symbols < 72)
      fail($sformatf("only %0d symbols compared", symbols));
    $display("compared %0d symbols of %0d pairs sent after the release, %0d clk cycles after the release", symbols,
             pairs, clk_edges - release_edge);
  endtask

  // mid_traffic: rst_n of restarted falls mid-frame with the enable high and a save pending, and pulsed
  // is pulsed ten cycles later, in the save frame
  task automatic restart_mid_traffic();
    wait (next_phase[RESTARTED] == 0 && enabled_now[RESTARTED]);
    next_edge();
    write_register(RESTART_UNITS, COMMAND_ADDRESS, SAVE);
    @(posedge clk);
    #(EDGE_NS);

    // the registers take the reset at the fourth edge, so the save must not be served before it
    if (next_phase[RESTARTED] > 12 || !enabled_now[RESTARTED])
      fail($sformatf("the save may be served before the reset: next enabled phase %0d", next_phase[RESTARTED]));
    restart(10, clk_period * 0.45, 0.045, "enable high, save pending");
  endtask

  // pending: both restarted units are reset in a pause of the enable, with a readback, a save and a
  // restore pending and FREEZE set
  task automatic restart_pending();
    write_register(RESTART_UNITS, CONTROL_ADDRESS, 32'h1);
    wait (next_phase[RESTARTED] == 6);
    paused = 1'b1;
    request_tap(RESTART_UNITS, centre, 5);
    write_register(RESTART_UNITS, COMMAND_ADDRESS, SAVE | RESTORE);
    check_register(RESTART_UNITS, STATUS_ADDRESS, STATUS_READY | STATUS_RUNNING | STATUS_BANK | STATUS_TAP_PENDING,
                   "in the pause");
    check_register(RESTART_UNITS, COMMAND_ADDRESS, SAVE | RESTORE, "in the pause");
    @(posedge clk);
    #(EDGE_NS);
    restart(7, clk_period - 0.06, clk_period - 0.08, "enable low, readback, save and restore pending");
    repeat (20)
      @(posedge clk);
  endtask

  initial begin
    wait (clk_period > 0.0);
    void'($value$plusargs("test=%s", test_name));
    $display("test %s clk period %0.4f ns", test_name, period_ns);
    power_up();

    if (test_name != "mid_traffic" && test_name != "pending") begin
      fail($sformatf("no test named %s", test_name));
      finish_bench();
    end
    history();
    if (test_name == "mid_traffic")
      restart_mid_traffic();
    else
      restart_pending();
    after_release(test_name == "pending");
    $display("test %s: %0d clk cycles", test_name, clk_edges);
    finish_bench();
  end

endmodule
