module amberjack_meq_tb;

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

  localparam logic [31:0] RESET_CONTROL = 32'h0000_0000;
  localparam logic [31:0] RESET_STEP    = 32'h0000_000C;
  localparam logic [31:0] RESET_LOOP    = 32'h0000_0B04;

  localparam logic [31:0] STATUS_READY       = 32'h01;
  localparam logic [31:0] STATUS_RUNNING     = 32'h02;
  localparam logic [31:0] STATUS_BANK        = 32'h04;
  localparam logic [31:0] STATUS_TAP_VALID   = 32'h08;
  localparam logic [31:0] STATUS_TAP_PENDING = 32'h10;

  localparam int FRAME        = 16;
  localparam int TAKE_PHASE   = 11;
  localparam int FIRST_OUTPUT = 43;
  localparam int TAP_ONE      = 1 << 21;

  localparam int MAX_PAIRS  = 8192;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_TAPS   = 16;

  // the port stays shut at least this long after a core reset ends
  localparam int INIT_CYCLES = 32;

  // four synchronizer stages and 33 cycles to READY, counted in rising clk edges after rst_n is released
  localparam int READY_EDGE = 37;

  // a valid port falls at most this long after its reset input falls
  localparam realtime RESET_FALL_NS = 1.0;
  // reset edges placed just after a rising clk edge
  localparam realtime EDGE_NS = 0.02;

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
  logic         s_axi_bready = 1'b0;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // the design under test: amberjack_meq, or a derivative level's top named by MEQ_DUT
`ifndef MEQ_DUT
  `define MEQ_DUT amberjack_meq
`endif
  `MEQ_DUT dut (.*);

  // clocks

  real period_ns = 0.6667;
  bit  clocks_stopped = 1'b0;

  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;

    // aclk toggles on every rising clk edge, so its rising edges are aligned
    forever begin
      #(low_ns);
      wait (!clocks_stopped);
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // rising clk edges
  int edges = 0;

  always @(posedge clk)
    edges++;

  // failures

  int    failures = 0;
  int    cycle = 0;
  int    watchdog_cycles = 200000;
  string test_name = "workload";

  task automatic finish_bench();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    $error("%s", message);
    if (failures >= 20)
      finish_bench();
  endtask

  // random numbers of the bench's own, so that every simulator draws the same gaps

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  // a second stream for the test's own steps, so that they do not shift the gaps drawn by the port driver
  int unsigned op_state = 32'h2545_F491;

  function automatic int draw_op(input int low, input int high);
    op_state ^= op_state << 13;
    op_state ^= op_state >> 17;
    op_state ^= op_state << 5;
    return low + int'(op_state % (high - low + 1));
  endfunction

  // vectors

  int taps = 0;
  int centre = 0;

  logic [191:0] input_words [MAX_PAIRS];
  logic [135:0] expect_words [MAX_PAIRS];
  logic [95:0]  event_words [MAX_EVENTS];
  logic [45:0]  tap_words [MAX_TAPS * 16];
  logic [31:0]  count_words [1];

  int pair_count = 0;
  int symbol_count = 0;
  int event_count = 0;

  function automatic int pair_time(input int q);
    return int'(input_words[q][191:160]);
  endfunction

  task automatic load_case(input string name);
    string directory;

    directory = $sformatf("tests/cases/taps%0d/%s", taps, name);
    foreach (input_words[q]) input_words[q] = '1;
    foreach (expect_words[n]) expect_words[n] = '1;
    foreach (event_words[e]) event_words[e] = '1;
    foreach (tap_words[t]) tap_words[t] = '1;
    count_words[0] = '0;

    $readmemh({directory, "/input.hex"}, input_words);
    $readmemh({directory, "/expect.hex"}, expect_words);
    $readmemh({directory, "/events.hex"}, event_words);
    $readmemh({directory, "/taps.hex"}, tap_words);
    $readmemh({directory, "/count.hex"}, count_words);

    pair_count = 0;
    while (pair_count < MAX_PAIRS && input_words[pair_count][191:160] !== 32'hFFFF_FFFF)
      pair_count++;
    event_count = 0;
    while (event_count < MAX_EVENTS && event_words[event_count] !== '1)
      event_count++;
    symbol_count = int'(count_words[0]);

    if (pair_count == 0 || pair_count == MAX_PAIRS)
      fail($sformatf("%s/input.hex holds %0d pairs", directory, pair_count));
    if (symbol_count == 0 || symbol_count > MAX_PAIRS || expect_words[symbol_count - 1] === '1)
      fail($sformatf("%s: count.hex gives %0d symbols that expect.hex does not hold", directory, symbol_count));
    if (pair_time(0) != 0)
      fail($sformatf("%s: the first pair has V = %0d", directory, pair_time(0)));
    for (int q = 1; q < pair_count; q++)
      if (pair_time(q) <= pair_time(q - 1))
        fail($sformatf("%s: V of pair %0d does not increase", directory, q));
    $display("case %s: %0d pairs, %0d symbols, %0d register writes", directory, pair_count, symbol_count,
             event_count);
  endtask

  // sample port driver
  //
  // A pair with valid cycle V must reach the port register in a cycle that lies between enabled cycle V-1
  // (inclusive) and enabled cycle V (exclusive). Any such cycle gives the same take.

  bit traffic_on = 1'b0;
  bit gaps_on = 1'b0;
  bit idle_enable = 1'b1;
  bit started = 1'b0;
  bit hold_on = 1'b0;
  int hold_at = 0;
  bit holding = 1'b0;
  int next_pair = 0;
  int pair_limit = 0;
  int next_cycle = 0;
  int gap_left = 0;
  int gap_chance = 24;
  bit junk_valids = 1'b0;
  int extra_valids = 0;
  int lone_valid_edge = -1;

  // cycle that the port registers hold now, and the one before
  bit now_enable = 1'b0;
  bit now_started = 1'b0;
  int now_cycle = 0;
  bit last_enable = 1'b0;
  bit last_started = 1'b0;
  int last_cycle = 0;

  // holding register and event counters as the block must count them
  bit pair_flag = 1'b0;
  int missed_count = 0;
  int overrun_count = 0;
  int case_missed = 0;
  int case_overrun = 0;
  int stalled_valids = 0;

  // cycles left of a stretch in which the enable changes in every cycle, and its last level
  int toggle_left = 0;
  bit toggle_level = 1'b1;

  function automatic bit toggle_enable();
    toggle_left--;
    toggle_level = !toggle_level;
    return toggle_level;
  endfunction

  function automatic bit gap_enable();
    int kind;

    if (toggle_left > 0)
      return toggle_enable();
    if (gap_left > 0) begin
      gap_left--;
      return 1'b0;
    end
    if (draw() % gap_chance == 0) begin
      kind = draw_range(0, 99);
      if (kind < 55)
        gap_left = draw_range(1, 3);
      else if (kind < 85)
        gap_left = draw_range(4, 20);
      else if (kind < 97)
        gap_left = draw_range(21, 100);
      else
        gap_left = draw_range(150, 500);
    end
    return 1'b1;
  endfunction

  // enable gap coverage, printed by the gap runs
  //
  // A gap is a maximal run of cycles with smp_en low while traffic runs. It is counted when it ends, so a
  // gap still open when the counts are printed (the pause at the end of a run) is not counted.

  int cover_single = 0;            // gaps of exactly one cycle
  int cover_over_frame = 0;        // gaps longer than 16 cycles
  int cover_over_two_frames = 0;   // gaps longer than 32 cycles
  int cover_at_boundary = 0;       // gaps whose first low cycle holds back phase 0, a frame boundary
  int cover_mid_frame = 0;         // gaps that hold back any other phase
  int cover_through_init = 0;      // inits in which smp_en is low in at least one of the 32 init cycles
  int cover_through_save = 0;      // gaps that begin after a SAVE write is answered, before its frame ends
  int cover_through_restore = 0;   // gaps that begin after a RESTORE write is answered, before its frame ends
  int cover_through_readback = 0;  // gaps that begin after a TAP_SELECT write is answered, before STATUS
                                   // reads TAP_VALID
  int cover_toggling = 0;          // stretches of 32 cycles or more of traffic in which smp_en changes in
                                   // every cycle

  // enabled cycle at which the frame that carries out the requested save or restore ends, -1 if none
  int save_end = -1;
  int restore_end = -1;
  bit readback_pending = 1'b0;
  // enabled cycle that the datapath had reached when the last register write was accepted
  int accept_enabled = 0;

  bit gap_open = 1'b0;
  int gap_length = 0;
  bit gap_boundary = 1'b0;
  bit gap_in_save = 1'b0;
  bit gap_in_restore = 1'b0;
  bit gap_in_readback = 1'b0;
  bit traffic_enable = 1'b0;
  int alternation = 0;

  function automatic void end_gap();
    if (gap_open) begin
      if (gap_length == 1)
        cover_single++;
      if (gap_length > FRAME)
        cover_over_frame++;
      if (gap_length > 2 * FRAME)
        cover_over_two_frames++;
      if (gap_boundary)
        cover_at_boundary++;
      else
        cover_mid_frame++;
      if (gap_in_save)
        cover_through_save++;
      if (gap_in_restore)
        cover_through_restore++;
      if (gap_in_readback)
        cover_through_readback++;
    end
    gap_open = 1'b0;
  endfunction

  // called in every cycle of traffic, before the enabled cycle is counted
  function automatic void note_traffic_enable(input bit enable);
    alternation = (alternation > 0 && enable != traffic_enable) ? alternation + 1 : 1;
    traffic_enable = enable;
    if (alternation == 2 * FRAME)
      cover_toggling++;
    if (enable) begin
      end_gap();
    end else begin
      if (!gap_open) begin
        gap_open = 1'b1;
        gap_length = 0;
        gap_boundary = next_cycle % FRAME == 0;
        gap_in_save = next_cycle < save_end;
        gap_in_restore = next_cycle < restore_end;
        gap_in_readback = readback_pending;
      end
      gap_length++;
    end
  endfunction

  // init: the 32 rising clk edges before the one at which READY rises, counted from the release of rst_n
  int  release_edges = 0;
  bit  init_enable_low = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      release_edges = 0;
      init_enable_low = 1'b0;
    end else if (release_edges < READY_EDGE) begin
      release_edges++;
      if (release_edges >= READY_EDGE - INIT_CYCLES && smp_en !== 1'b1)
        init_enable_low = 1'b1;
      if (release_edges == READY_EDGE - 1 && init_enable_low)
        cover_through_init++;
    end
  end

  task automatic report_gap_coverage(input string title, input bit required);
    string names [10];
    int    counts [10];
    string line;

    names = '{"single", "over_frame", "over_two_frames", "at_boundary", "mid_frame", "through_init",
              "through_save", "through_restore", "through_readback", "toggling"};
    counts = '{cover_single, cover_over_frame, cover_over_two_frames, cover_at_boundary, cover_mid_frame,
               cover_through_init, cover_through_save, cover_through_restore, cover_through_readback,
               cover_toggling};
    line = title;
    for (int k = 0; k < 10; k++)
      line = {line, $sformatf(" %s=%0d", names[k], counts[k])};
    $display("%s", line);
    if (required)
      for (int k = 0; k < 10; k++)
        if (counts[k] == 0)
          fail($sformatf("gap coverage: no gap of kind %s in test %s", names[k], test_name));
  endtask

  task automatic drive_sample_port();
    bit           enable;
    bit           valid;
    bit           take;
    bit           stay;
    int           window;
    logic [159:0] data;

    last_enable = now_enable;
    last_started = now_started;
    last_cycle = now_cycle;

    enable = (!traffic_on && toggle_left > 0) ? toggle_enable() : idle_enable;
    valid = 1'b0;
    data = gaps_on ? {draw(), draw(), draw(), draw(), draw()} : smp_data;
    holding = 1'b0;

    if (traffic_on && !started) begin
      if (hold_on)
        enable = 1'b0;
      else if (gaps_on)
        enable = gap_enable();
      else
        enable = 1'b1;
      valid = 1'b1;
      data = input_words[0][159:0];
      next_pair = 1;
    end else if (traffic_on) begin
      if (next_pair < pair_limit && pair_time(next_pair) < next_cycle)
        fail($sformatf("bench missed the valid window of pair %0d", next_pair));
      stay = next_pair < pair_limit && pair_time(next_pair) == next_cycle;
      if (hold_on && next_cycle >= hold_at) begin
        enable = 1'b0;
        holding = 1'b1;
      end else if (stay) begin
        enable = 1'b0;
      end else if (gaps_on) begin
        enable = gap_enable();
      end else begin
        enable = 1'b1;
      end
      window = next_cycle + int'(enable);
      if (next_pair < pair_limit && pair_time(next_pair) == window
          && (!gaps_on || holding || toggle_left > 0 || draw() % 4 != 0)) begin
        valid = 1'b1;
        data = input_words[next_pair][159:0];
        next_pair++;
      end else if (holding && extra_valids > 0) begin
        valid = 1'b1;
        data = {draw(), draw(), draw(), draw(), draw()};
        extra_valids--;
      end
    end else if (junk_valids) begin
      valid = draw() % 2 == 1;
      data = {draw(), draw(), draw(), draw(), draw()};
    end else if (edges == lone_valid_edge) begin
      valid = 1'b1;
      data = {draw(), draw(), draw(), draw(), draw()};
    end

    // counters of the holding register
    take = traffic_on && started && enable && next_cycle % FRAME == TAKE_PHASE;
    if (traffic_on) begin
      if (take && !pair_flag)
        missed_count++;
      if (valid && pair_flag && !take)
        overrun_count++;
      pair_flag = valid || (pair_flag && !take);
      if (take && next_cycle == FRAME * (symbol_count - 1) + TAKE_PHASE) begin
        case_missed = missed_count;
        case_overrun = overrun_count;
      end
      if (valid && !enable)
        stalled_valids++;
    end

    if (traffic_on && started) begin
      note_traffic_enable(enable);
    end else begin
      end_gap();
      alternation = 0;
    end

    now_enable = enable;
    now_started = traffic_on && started;
    now_cycle = next_cycle;
    if (now_started && enable)
      next_cycle++;
    if (traffic_on)
      started = 1'b1;

    smp_en = enable;
    smp_valid = valid;
    smp_data = data;
  endtask

  // output monitor

  bit           outputs_known = 1'b0;
  bit           stable_check = 1'b0;
  logic [135:0] held_data = '0;
  int           out_seen = 0;
  int           out_limit = 0;
  int           symbols_seen = 0;
  int           first_out_cycle = 0;
  int           last_out_cycle = 0;
  int           timed_outputs = 0;

  function automatic string symbol_fields(input logic [33:0] word);
    return $sformatf("z (%0d, %0d) d (%0d, %0d)", $signed(word[11:0]), $signed(word[23:12]), word[28:24],
                     word[33:29]);
  endfunction

  task automatic check_outputs();
    bit expected;
    int n;

    if (outputs_known) begin
      if ($isunknown({sym_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail($sformatf("unknown control output: sym_valid %b awready %b wready %b arready %b bvalid %b rvalid %b",
                       sym_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end

    expected = now_started && now_enable && now_cycle % FRAME == TAKE_PHASE && now_cycle >= FIRST_OUTPUT;
    if (outputs_known && sym_valid !== expected)
      fail($sformatf("sym_valid is %b in enabled cycle %0d (enable %b, traffic %b), expected %b", sym_valid,
                     now_cycle, now_enable, now_started, expected));

    // sym_valid is low in reset from power-up on (specification, section Resets), so it counts from the
    // first clk edge
    if (sym_valid === 1'b1)
      symbols_seen++;

    if (sym_valid === 1'b1 && expected) begin
      n = (now_cycle - FIRST_OUTPUT) / FRAME;
      if (n != out_seen)
        fail($sformatf("symbol %0d presented where symbol %0d was due", n, out_seen));
      if (n < out_limit) begin
        if (sym_data !== expect_words[n]) begin
          for (int i = 0; i < 4; i++)
            if (sym_data[34 * i +: 34] !== expect_words[n][34 * i +: 34])
              fail($sformatf("symbol %0d stream %0d: %s, expected %s", n, i, symbol_fields(sym_data[34 * i +: 34]),
                             symbol_fields(expect_words[n][34 * i +: 34])));
        end
        if (timed_outputs == 0)
          first_out_cycle = cycle;
        last_out_cycle = cycle;
        timed_outputs++;
      end
      out_seen++;
      held_data = sym_data;
      stable_check = 1'b1;
    end else if (stable_check && sym_data !== held_data) begin
      if (!(last_started && last_enable && last_cycle % FRAME == TAKE_PHASE - 1))
        fail($sformatf("sym_data changed between symbols, after enabled cycle %0d", last_cycle));
      held_data = sym_data;
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
    check_outputs();
    drive_sample_port();
  end

  // AXI4-Lite master
  //
  // Inputs change on a falling clk edge in the high half of aclk, and outputs are sampled on the falling
  // clk edge just before the rising aclk edge, where they hold the values of that edge.

  int  axi_limit = 3000;
  bit  write_outstanding = 1'b0;
  bit  read_outstanding = 1'b0;
  bit  port_closed = 1'b0;
  int  accept_edge = 0;
  int  response_edge = 0;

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

  always @(negedge clk) begin
    if (aclk === 1'b0 && outputs_known) begin
      if (s_axi_bvalid === 1'b1 && !write_outstanding)
        fail("BVALID without an accepted write");
      if (s_axi_rvalid === 1'b1 && !read_outstanding)
        fail("RVALID without an accepted read");
    end
    if (port_closed && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail($sformatf("port open during reset or init: awready %b wready %b arready %b", s_axi_awready, s_axi_wready,
                     s_axi_arready));
  end

  task automatic offer_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_wvalid = 1'b1;
  endtask

  task automatic wait_write_accept(output bit accepted);
    accepted = 1'b0;
    for (int waited = 0; waited < axi_limit; waited++) begin
      sample_point();
      if (s_axi_awready !== s_axi_wready)
        fail($sformatf("AWREADY %b and WREADY %b differ", s_axi_awready, s_axi_wready));
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        accepted = 1'b1;
        accept_edge = edges;
        accept_enabled = next_cycle;
        write_outstanding = 1'b1;
        return;
      end
    end
    fail($sformatf("write to 0x%02h not accepted", s_axi_awaddr));
  endtask

  task automatic wait_write_response(output logic [1:0] response);
    response = 2'bxx;
    for (int waited = 0; waited < axi_limit; waited++) begin
      sample_point();
      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        response = s_axi_bresp;
        response_edge = edges;
        drive_point();
        s_axi_bready = 1'b0;
        write_outstanding = 1'b0;
        return;
      end
    end
    fail($sformatf("write to 0x%02h not answered", s_axi_awaddr));
  endtask

  task automatic wait_read_accept(output bit accepted);
    accepted = 1'b0;
    for (int waited = 0; waited < axi_limit; waited++) begin
      sample_point();
      if (s_axi_arready === 1'b1) begin
        accepted = 1'b1;
        accept_edge = edges;
        read_outstanding = 1'b1;
        return;
      end
    end
    fail($sformatf("read of 0x%02h not accepted", s_axi_araddr));
  endtask

  task automatic wait_read_response(output logic [31:0] data, output logic [1:0] response);
    data = 'x;
    response = 2'bxx;
    for (int waited = 0; waited < axi_limit; waited++) begin
      sample_point();
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        response_edge = edges;
        drive_point();
        s_axi_rready = 1'b0;
        read_outstanding = 1'b0;
        return;
      end
    end
    fail($sformatf("read of 0x%02h not answered", s_axi_araddr));
  endtask

  // settings as the bench expects them
  logic [31:0] expected_control = RESET_CONTROL;
  logic [31:0] expected_step = RESET_STEP;
  logic [31:0] expected_loop = RESET_LOOP;
  logic [31:0] expected_tap_select = '0;
  bit          tap_select_known = 1'b0;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobes,
                                        input logic [31:0] used);
    logic [31:0] value;

    value = old;
    for (int b = 0; b < 4; b++)
      if (strobes[b])
        value[8 * b +: 8] = data[8 * b +: 8];
    return value & used;
  endfunction

  function automatic int clear_bytes(input int count, input logic [1:0] strobes);
    int value;

    value = count > 'hFFFF ? 'hFFFF : count;
    if (strobes[0])
      value &= 'hFF00;
    if (strobes[1])
      value &= 'h00FF;
    return value;
  endfunction

  task automatic note_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            input logic [1:0] response);
    int boundary_end;

    if (response !== OKAY)
      return;
    case (address & 8'hFC)
      // the request is carried out in the frame after the next boundary, a save after a restore due with it
      COMMAND_ADDRESS: begin
        boundary_end = FRAME * (accept_enabled / FRAME + 2);
        if (strobes[0] && data[1])
          restore_end = boundary_end;
        if (strobes[0] && data[0])
          save_end = restore_end == boundary_end ? boundary_end + FRAME : boundary_end;
      end
      CONTROL_ADDRESS:    expected_control = merge(expected_control, data, strobes, 32'h1);
      STEP_ADDRESS:       expected_step = merge(expected_step, data, strobes, 32'h1F);
      LOOP_ADDRESS:       expected_loop = merge(expected_loop, data, strobes, 32'h1F1F);
      TAP_SELECT_ADDRESS: begin
        expected_tap_select = merge(expected_tap_select, data, strobes, 32'hF0F);
        tap_select_known = 1'b1;
        readback_pending = 1'b1;
      end
      EVENTS_ADDRESS: begin
        missed_count = clear_bytes(missed_count, strobes[1:0]);
        overrun_count = clear_bytes(overrun_count, strobes[3:2]);
      end
      default: ;
    endcase
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    bit accepted;

    drive_point();
    offer_write(address, data, strobes);
    s_axi_bready = 1'b0;
    wait_write_accept(accepted);
    drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    response = 2'bxx;
    if (accepted)
      wait_write_response(response);
    note_write(address, data, strobes, response);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    bit accepted;

    drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    wait_read_accept(accepted);
    drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    data = 'x;
    response = 2'bxx;
    if (accepted)
      wait_read_response(data, response);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobes = 4'hF, input logic [1:0] expected = OKAY);
    logic [1:0] response;

    axi_write(address, data, strobes, response);
    if (response !== expected)
      fail($sformatf("write of 0x%08h to 0x%02h answered %b, expected %b", data, address, response, expected));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    logic [1:0] response;

    axi_read(address, data, response);
    if (response !== expected)
      fail($sformatf("read of 0x%02h answered %b, expected %b", address, response, expected));
    if ((address & 8'hFC) == STATUS_ADDRESS && response === OKAY && data[3] === 1'b1)
      readback_pending = 1'b0;
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] response = OKAY);
    logic [31:0] data;

    read_register(address, data, response);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
  endtask

  task automatic check_settings();
    check_register(CONTROL_ADDRESS, expected_control);
    check_register(STEP_ADDRESS, expected_step);
    check_register(LOOP_ADDRESS, expected_loop);
    if (tap_select_known)
      check_register(TAP_SELECT_ADDRESS, expected_tap_select);
  endtask

  task automatic reset_expected_settings();
    expected_control = RESET_CONTROL;
    expected_step = RESET_STEP;
    expected_loop = RESET_LOOP;
    tap_select_known = 1'b0;
  endtask

  // tap readback

  function automatic logic [45:0] identity_tap(input int lane, input int fir);
    return (lane == centre && fir % 5 == 0) ? 46'(TAP_ONE) : 46'd0;
  endfunction

  function automatic logic [31:0] tap_select_word(input int lane, input int fir);
    return 32'(lane) << 8 | 32'(fir);
  endfunction

  task automatic wait_tap_valid();
    logic [31:0] status;

    for (int polls = 0; polls < 200; polls++) begin
      read_register(STATUS_ADDRESS, status);
      if (status[3]) begin
        if (status[4])
          fail($sformatf("STATUS 0x%02h has TAP_VALID and TAP_PENDING set", status));
        return;
      end
      if (!status[4])
        fail($sformatf("STATUS 0x%02h: readback neither pending nor valid", status));
    end
    fail("readback did not complete");
  endtask

  task automatic read_tap_result(output logic [45:0] tap);
    logic [31:0] tap_i;
    logic [31:0] tap_q;

    read_register(TAP_I_ADDRESS, tap_i);
    read_register(TAP_Q_ADDRESS, tap_q);
    if (tap_i[31:22] !== {10{tap_i[22]}} || tap_q[31:22] !== {10{tap_q[22]}})
      fail($sformatf("TAP_I 0x%08h or TAP_Q 0x%08h not sign-extended", tap_i, tap_q));
    tap = {tap_q[22:0], tap_i[22:0]};
  endtask

  task automatic check_tap(input int lane, input int fir, input logic [45:0] expected);
    logic [45:0] tap;

    write_register(TAP_SELECT_ADDRESS, tap_select_word(lane, fir));
    wait_tap_valid();
    read_tap_result(tap);
    if (tap !== expected)
      fail($sformatf("tap of lane %0d FIR %0d is (I %0d, Q %0d), expected (I %0d, Q %0d)", lane, fir,
                     $signed(tap[22:0]), $signed(tap[45:23]), $signed(expected[22:0]), $signed(expected[45:23])));
  endtask

  // enable control

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pause_at(input int enabled_cycle);
    if (next_cycle > enabled_cycle)
      fail($sformatf("pause at enabled cycle %0d requested after it", enabled_cycle));
    hold_at = enabled_cycle;
    hold_on = 1'b1;
    for (int waited = 0; !(holding && next_cycle == enabled_cycle); waited++) begin
      if (waited > 100000) begin
        fail($sformatf("pause at enabled cycle %0d never reached", enabled_cycle));
        return;
      end
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic pause_now();
    pause_at(next_cycle);
  endtask

  task automatic pause_at_phase(input int phase);
    pause_at(next_cycle + (phase - next_cycle % FRAME + FRAME) % FRAME);
  endtask

  task automatic resume();
    hold_on = 1'b0;
  endtask

  task automatic start_traffic(input int check_count, input bit with_gaps, input int limit = MAX_PAIRS);
    next_pair = 0;
    next_cycle = 0;
    started = 1'b0;
    hold_on = 1'b0;
    gap_left = 0;
    gaps_on = with_gaps;
    pair_limit = limit < pair_count ? limit : pair_count;
    out_seen = 0;
    out_limit = check_count < symbol_count ? check_count : symbol_count;
    timed_outputs = 0;
    stable_check = 1'b0;
    traffic_on = 1'b1;
  endtask

  task automatic wait_outputs(input int count);
    for (int waited = 0; out_seen < count; waited++) begin
      if (waited > 200 * FRAME * (count + 4) + 100000) begin
        fail($sformatf("only %0d of %0d symbols presented", out_seen, count));
        return;
      end
      @(negedge clk);
    end
  endtask

  // register writes of a case, each in force from its frame
  task automatic apply_events(input bit before_traffic);
    int frame;
    int index;

    index = 0;
    while (index < event_count) begin
      frame = int'(event_words[index][95:64]);
      if ((frame == 0) != before_traffic) begin
        index++;
        continue;
      end
      if (frame > 0)
        pause_at(FRAME * frame + 5);
      while (index < event_count && int'(event_words[index][95:64]) == frame) begin
        write_register(event_words[index][39:32], event_words[index][31:0]);
        index++;
      end
      wait_cycles(4);
      if (frame > 0)
        resume();
    end
  endtask

  task automatic check_counters();
    check_register(SYMBOLS_ADDRESS, symbols_seen);
    check_register(EVENTS_ADDRESS, {16'(overrun_count > 16'hFFFF ? 16'hFFFF : overrun_count),
                                    16'(missed_count > 16'hFFFF ? 16'hFFFF : missed_count)});
  endtask

  // resets

  // what a core reset returns to, as the bench keeps it
  task automatic forget_core_state();
    traffic_on = 1'b0;
    started = 1'b0;
    hold_on = 1'b0;
    next_pair = 0;
    next_cycle = 0;
    pair_flag = 1'b0;
    missed_count = 0;
    overrun_count = 0;
    symbols_seen = 0;
    stable_check = 1'b0;
    save_end = -1;
    restore_end = -1;
    readback_pending = 1'b0;
    reset_expected_settings();
  endtask

  task automatic close_port_after(input int count);
    fork
      begin
        wait_cycles(count);
        port_closed = 1'b1;
      end
    join_none
  endtask

  task automatic open_port_after(input int count);
    fork
      begin
        wait_cycles(count);
        port_closed = 1'b0;
      end
    join_none
  endtask

  // valid ports held low by the resets
  //
  // while a reset input is low its valids must be low from RESET_FALL_NS after the fall, and after the
  // release until the bench starts traffic or offers an access again. the checks run through power-up and
  // in the reset parts that set reset_checks, which set the quiet flags themselves where they check earlier.
  // each reset edge reports its first failure only.

  bit      reset_checks = 1'b0;
  bit      core_quiet = 1'b0;
  bit      axi_quiet = 1'b0;
  bit      core_reported = 1'b0;
  bit      axi_reported = 1'b0;
  realtime core_fall = 0.0;
  realtime axi_fall = 0.0;

  always @(negedge rst_n) begin
    core_fall = $realtime;
    core_reported = 1'b0;
  end

  always @(negedge aresetn) begin
    axi_fall = $realtime;
    axi_reported = 1'b0;
  end

  always @(posedge rst_n)
    if (reset_checks) begin
      core_quiet = 1'b1;
      core_reported = 1'b0;
      wait (traffic_on);
      core_quiet = 1'b0;
    end

  always @(posedge aresetn)
    if (reset_checks) begin
      axi_quiet = 1'b1;
      axi_reported = 1'b0;
      wait (s_axi_arvalid === 1'b1 || s_axi_awvalid === 1'b1);
      axi_quiet = 1'b0;
    end

  task automatic check_quiet();
    if (!reset_checks)
      return;
    if ((core_quiet || rst_n === 1'b0 && $realtime >= core_fall + RESET_FALL_NS) && sym_valid !== 1'b0
        && !core_reported) begin
      core_reported = 1'b1;
      fail($sformatf("sym_valid is %b at %0.3f ns, rst_n %b", sym_valid, $realtime, rst_n));
    end
    if ((axi_quiet || aresetn === 1'b0 && $realtime >= axi_fall + RESET_FALL_NS)
        && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) && !axi_reported) begin
      axi_reported = 1'b1;
      fail($sformatf("bvalid %b rvalid %b at %0.3f ns, aresetn %b", s_axi_bvalid, s_axi_rvalid, $realtime,
                     aresetn));
    end
  endtask

  // a quarter period after every clk edge
  always @(posedge clk or negedge clk) begin
    #(period_ns / 4);
    check_quiet();
  end

  // with the clocks stopped
  task automatic watch_quiet(input realtime length);
    for (realtime waited = 0.0; waited < length; waited += 0.25) begin
      #0.25;
      check_quiet();
    end
  endtask

  task automatic expect_low(input string port, input logic value, input string point);
    if (value !== 1'b0)
      fail($sformatf("%s is %b %s", port, value, point));
  endtask

  // first access after a reset: issued at once, taken when the port opens
  task automatic first_access(input logic [7:0] address, output logic [31:0] data);
    axi_limit = 1000;
    read_register(address, data);
    axi_limit = 3000;
  endtask

  task automatic read_identity();
    logic [31:0] id;

    first_access(ID_ADDRESS, id);
    if (id[31:8] !== 24'h4D45_01 || id[7:0] < 6 || id[7:0] > 16)
      fail($sformatf("ID reads 0x%08h", id));
    taps = id[7:0] >= 6 && id[7:0] <= 16 ? int'(id[7:0]) : 12;
    centre = 2 * (taps / 4) + 1;
    check_register(STATUS_ADDRESS, STATUS_READY);
  endtask

  task automatic power_up(input bit enable_low);
    idle_enable = !enable_low;
    wait_cycles(12);
    outputs_known = 1'b1;
    aresetn = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    port_closed = 1'b1;
    open_port_after(INIT_CYCLES);
    read_identity();
  endtask

  // without a clock a reset level held from time 0 clears no register in simulation, so both resets fall
  // at 0.1 ns. they are released before the clocks start.
  task automatic clockless_power_up();
    clocks_stopped = 1'b1;
    rst_n = 1'b1;
    aresetn = 1'b1;
    #0.1;
    rst_n = 1'b0;
    aresetn = 1'b0;
    reset_checks = 1'b1;
    watch_quiet(10.0);
    aresetn = 1'b1;
    watch_quiet(2.0);
    rst_n = 1'b1;
    watch_quiet(8.0);

    // the registers take the synchronized resets on the third edge
    clocks_stopped = 1'b0;
    wait_cycles(4);
    outputs_known = 1'b1;
    port_closed = 1'b1;
    open_port_after(INIT_CYCLES - 4);
    read_identity();
  endtask

  // tests

  task automatic test_workload();
    real per_symbol;

    load_case("workload");
    watchdog_cycles = FRAME * symbol_count + 40000;
    apply_events(1'b1);
    start_traffic(symbol_count, 1'b0);
    apply_events(1'b0);
    wait_outputs(symbol_count);

    per_symbol = real'(last_out_cycle - first_out_cycle) / real'(timed_outputs - 1);
    if ((last_out_cycle - first_out_cycle) % (timed_outputs - 1) == 0)
      $display("FIGURE cycles_per_symbol %0d", (last_out_cycle - first_out_cycle) / (timed_outputs - 1));
    else
      $display("FIGURE cycles_per_symbol %0.3f", per_symbol);

    pause_now();
    check_counters();
    check_settings();
  endtask

  task automatic test_gaps();
    int count;

    load_case("workload");
    count = symbol_count < 1000 ? symbol_count : 1000;
    watchdog_cycles = 5 * FRAME * count + 60000;
    apply_events(1'b1);
    start_traffic(count, 1'b1);
    apply_events(1'b0);
    wait_outputs(count);
    pause_now();
    $display("%0d symbols in %0d cycles, %0d pairs sent in stalled cycles", count, cycle, stalled_valids);
    if (stalled_valids == 0)
      fail("no pair was sent in a stalled cycle");
    check_counters();
  endtask

  // cases that end frozen, with every tap read back
  task automatic run_frozen_case(input string name);
    int freeze_from;

    load_case(name);
    watchdog_cycles = FRAME * symbol_count + 100 * taps * 16 + 60000;

    // the taps are only constant from a frozen frame on
    freeze_from = -1;
    for (int e = 0; e < event_count; e++)
      if (event_words[e][63:32] == 32'(CONTROL_ADDRESS))
        freeze_from = event_words[e][0] ? int'(event_words[e][95:64]) : -1;
    if (freeze_from < 0 || freeze_from >= symbol_count)
      fail($sformatf("%s case does not end frozen, so its taps cannot be read back", name));

    apply_events(1'b1);
    start_traffic(symbol_count, 1'b0);
    apply_events(1'b0);
    wait_outputs(symbol_count);

    for (int k = 0; k < taps; k++)
      for (int p = 0; p < 16; p++)
        check_tap(k, p, tap_words[16 * k + p]);

    pause_now();
    check_settings();
    check_counters();
  endtask

  task automatic test_valid();
    load_case("valid");
    watchdog_cycles = FRAME * symbol_count + 40000;
    apply_events(1'b1);
    start_traffic(symbol_count, 1'b0);
    apply_events(1'b0);
    wait_outputs(symbol_count);
    pause_now();
    $display("valid case: MISSED %0d OVERRUN %0d in frames 0 to %0d, %0d and %0d up to enabled cycle %0d",
             case_missed, case_overrun, symbol_count - 1, missed_count, overrun_count, next_cycle);
    check_counters();

    write_register(EVENTS_ADDRESS, 32'hFFFF_FFFF);
    check_counters();
    resume();
    wait_cycles(3 * FRAME);
    pause_now();
    check_counters();
  endtask

  task automatic test_registers();
    logic [45:0] tap;
    logic [31:0] data;
    logic [31:0] before_i;
    logic [31:0] before_q;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_done;
    bit          read_done;
    int          frame;

    load_case("workload");
    watchdog_cycles = 120000;

    // reset values
    check_register(CONTROL_ADDRESS, RESET_CONTROL);
    check_register(STEP_ADDRESS, RESET_STEP);
    check_register(LOOP_ADDRESS, RESET_LOOP);
    check_register(COMMAND_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, STATUS_READY);
    check_register(SYMBOLS_ADDRESS, 32'h0);
    check_register(EVENTS_ADDRESS, 32'h0);

    // read and write, unused bits
    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
    check_register(CONTROL_ADDRESS, 32'h1);
    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFE);
    check_register(CONTROL_ADDRESS, 32'h0);
    write_register(STEP_ADDRESS, 32'hFFFF_FFFF);
    check_register(STEP_ADDRESS, 32'h1F);
    write_register(STEP_ADDRESS, 32'h0000_0015);
    check_register(STEP_ADDRESS, 32'h15);
    write_register(LOOP_ADDRESS, 32'hFFFF_FFFF);
    check_register(LOOP_ADDRESS, 32'h1F1F);
    write_register(LOOP_ADDRESS, 32'h0000_0A11);
    check_register(LOOP_ADDRESS, 32'h0A11);

    // byte lanes
    write_register(STEP_ADDRESS, 32'h0000_0003, 4'b0000);
    check_register(STEP_ADDRESS, 32'h15);
    write_register(STEP_ADDRESS, 32'hFFFF_FF03, 4'b1110);
    check_register(STEP_ADDRESS, 32'h15);
    write_register(STEP_ADDRESS, 32'hFFFF_FF03, 4'b0001);
    check_register(STEP_ADDRESS, 32'h03);
    write_register(LOOP_ADDRESS, 32'h0000_0706, 4'b0010);
    check_register(LOOP_ADDRESS, 32'h0711);
    write_register(LOOP_ADDRESS, 32'h0000_0C09, 4'b0001);
    check_register(LOOP_ADDRESS, 32'h0709);
    write_register(LOOP_ADDRESS, 32'h1F1F_0000, 4'b1100);
    check_register(LOOP_ADDRESS, 32'h0709);
    write_register(CONTROL_ADDRESS, 32'h0000_0001, 4'b1110);
    check_register(CONTROL_ADDRESS, 32'h0);

    // address bits 1 and 0
    write_register(STEP_ADDRESS | 8'h03, 32'h0000_0007);
    check_register(STEP_ADDRESS | 8'h01, 32'h07);
    check_register(LOOP_ADDRESS | 8'h02, 32'h0709);

    // read-only registers
    write_register(ID_ADDRESS, 32'h0);
    check_register(ID_ADDRESS, {24'h4D45_01, 8'(taps)});
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
    check_register(STATUS_ADDRESS, STATUS_READY);
    write_register(SYMBOLS_ADDRESS, 32'hFFFF_FFFF);
    check_register(SYMBOLS_ADDRESS, 32'h0);
    read_register(TAP_I_ADDRESS, before_i);
    read_register(TAP_Q_ADDRESS, before_q);
    write_register(TAP_I_ADDRESS, ~before_i);
    write_register(TAP_Q_ADDRESS, ~before_q);
    check_register(TAP_I_ADDRESS, before_i);
    check_register(TAP_Q_ADDRESS, before_q);

    // unmapped addresses
    for (int address = 'h2C; address <= 'hFF; address += 4) begin
      check_register(8'(address), 32'h0, 32'hFFFF_FFFF, SLVERR);
      write_register(8'(address), 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    check_register(8'h2E, 32'h0, 32'hFFFF_FFFF, SLVERR);
    check_settings();
    check_register(COMMAND_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, STATUS_READY);

    // a write and a read offered together: the write goes first
    drive_point();
    offer_write(STEP_ADDRESS, 32'h0000_000E, 4'hF);
    s_axi_araddr = STEP_ADDRESS;
    s_axi_arvalid = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    for (int waited = 0; waited < axi_limit && !write_done; waited++) begin
      sample_point();
      if (s_axi_arready === 1'b1)
        fail("read taken before the write offered with it");
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        write_done = 1'b1;
        write_outstanding = 1'b1;
      end
    end
    drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    for (int waited = 0; waited < axi_limit && s_axi_bready; waited++) begin
      sample_point();
      if (s_axi_arready === 1'b1)
        fail("read taken while the write was not answered");
      if (s_axi_bvalid === 1'b1) begin
        write_response = s_axi_bresp;
        drive_point();
        s_axi_bready = 1'b0;
        write_outstanding = 1'b0;
      end
    end
    wait_read_accept(read_done);
    drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    wait_read_response(data, read_response);
    if (!write_done || write_response !== OKAY || read_response !== OKAY || data !== 32'h0E)
      fail($sformatf("write and read together: write %b %b, read %b %b data 0x%08h, expected 0x0000000e",
                     write_done, write_response, read_done, read_response, data));
    note_write(STEP_ADDRESS, 32'h0000_000E, 4'hF, write_response);

    // lanes past TAPS are refused
    for (int lane = taps; lane < 16; lane++)
      write_register(TAP_SELECT_ADDRESS, tap_select_word(lane, 0), 4'hF, SLVERR);
    check_register(STATUS_ADDRESS, STATUS_READY);

    // a readback requested before traffic waits for it
    write_register(TAP_SELECT_ADDRESS, 32'hFFFF_F0F3);
    check_register(TAP_SELECT_ADDRESS, 32'h0000_0003);
    check_register(STATUS_ADDRESS, STATUS_READY | STATUS_TAP_PENDING);

    // frozen identity taps from frame 0, frames kept running by the first pair alone
    write_register(CONTROL_ADDRESS, 32'h1);
    start_traffic(0, 1'b0, 1);
    wait_tap_valid();
    check_register(TAP_I_ADDRESS, 32'h0);
    check_register(TAP_Q_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, STATUS_READY | STATUS_RUNNING | STATUS_TAP_VALID);

    for (int f = 0; f < 4; f++)
      for (int k = 0; k < taps; k++)
        check_tap(k, (f == 3) ? 6 : 5 * f, identity_tap(k, (f == 3) ? 6 : 5 * f));
    for (int p = 0; p < 16; p++)
      check_tap(centre, p, identity_tap(centre, p));

    // a refused lane leaves the last result alone
    write_register(TAP_SELECT_ADDRESS, tap_select_word(taps, 5), 4'hF, SLVERR);
    check_register(STATUS_ADDRESS, STATUS_READY | STATUS_RUNNING | STATUS_TAP_VALID, 32'h1B);
    check_register(TAP_I_ADDRESS, 32'(identity_tap(centre, 15) & 46'h7F_FFFF));
    check_register(TAP_Q_ADDRESS, 32'h0);

    // a select written one byte at a time keeps the other field
    write_register(TAP_SELECT_ADDRESS, tap_select_word(0, 10));
    wait_tap_valid();
    write_register(TAP_SELECT_ADDRESS, tap_select_word(centre, 3), 4'b0010);
    check_register(TAP_SELECT_ADDRESS, tap_select_word(centre, 10));
    wait_tap_valid();
    read_tap_result(tap);
    if (tap !== identity_tap(centre, 10))
      fail($sformatf("readback after a lane-only select gave I %0d Q %0d", $signed(tap[22:0]), $signed(tap[45:23])));
    write_register(TAP_SELECT_ADDRESS, tap_select_word(taps, 0), 4'b0010, SLVERR);
    write_register(TAP_SELECT_ADDRESS, tap_select_word(0, 15), 4'b0001);
    check_register(TAP_SELECT_ADDRESS, tap_select_word(centre, 15));
    wait_tap_valid();
    read_tap_result(tap);
    if (tap !== identity_tap(centre, 15))
      fail($sformatf("readback after a FIR-only select gave I %0d Q %0d", $signed(tap[22:0]), $signed(tap[45:23])));

    // requests pending at a boundary: restore first, then save
    pause_at_phase(8);
    frame = next_cycle / FRAME - 1;
    write_register(COMMAND_ADDRESS, 32'h1);
    check_register(COMMAND_ADDRESS, 32'h1);
    write_register(COMMAND_ADDRESS, 32'hFFFF_FFFE);
    check_register(COMMAND_ADDRESS, 32'h3);
    write_register(COMMAND_ADDRESS, 32'h1);
    write_register(COMMAND_ADDRESS, 32'h0);
    check_register(COMMAND_ADDRESS, 32'h3);
    check_register(STATUS_ADDRESS, STATUS_READY | STATUS_RUNNING, 32'h7);
    resume();
    pause_at(FRAME * (frame + 2) + 8);
    check_register(COMMAND_ADDRESS, 32'h1);
    check_register(STATUS_ADDRESS, STATUS_READY | STATUS_RUNNING, 32'h7);
    resume();
    pause_at(FRAME * (frame + 3) + 8);
    check_register(COMMAND_ADDRESS, 32'h0);
    resume();
    pause_at(FRAME * (frame + 4) + 8);
    check_register(COMMAND_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, STATUS_READY | STATUS_RUNNING | STATUS_BANK, 32'h7);
    resume();
    check_tap(centre, 10, identity_tap(centre, 10));
    check_tap(centre + 1, 10, identity_tap(centre + 1, 10));

    // counting symbols, missed and overwritten pairs
    pause_now();
    check_counters();
    extra_valids = 3;
    wait_cycles(8);
    check_counters();
    write_register(EVENTS_ADDRESS, 32'h0);
    check_counters();
    resume();
    wait_cycles(5 * FRAME);
    pause_now();
    check_counters();
    check_settings();

    // clearing single bytes of EVENTS, with counts above 255
    resume();
    wait_cycles(300 * FRAME);
    pause_now();
    extra_valids = 300;
    wait_cycles(310);
    check_counters();
    write_register(EVENTS_ADDRESS, 32'hFFFF_FFFF, 4'b0001);
    check_counters();
    write_register(EVENTS_ADDRESS, 32'hFFFF_FFFF, 4'b0110);
    check_counters();

    // a pair is overwritten in every cycle of this write, so one lands in the cycle of the clear
    extra_valids = 200;
    wait_cycles(20);
    write_register(EVENTS_ADDRESS, 32'h0, 4'b1000);
    wait_cycles(200);
    check_counters();
  endtask

  // A core reset asserted between two falling clk edges reaches the registers on the third rising edge. A
  // response seen by then was already valid and keeps its data. One that appears later than 12 edges after
  // the assertion, for an access taken before the port closed, must be SLVERR with zero data. Between the two
  // either answer is accepted, because the engine learns of the reset through registers of its own.
  task automatic core_reset_around_access(input int offset, input bit is_read);
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] old_step;
    int          assert_edge;
    int          release_edge;
    int          issue_edge;
    bit          late;
    string       kind;

    kind = is_read ? "read" : "write";
    write_register(STEP_ADDRESS, 32'h0A);
    old_step = expected_step;
    drive_point();
    issue_edge = edges + 2;
    assert_edge = 0;
    release_edge = 0;
    data = '0;
    fork
      begin
        if (is_read)
          axi_read(STEP_ADDRESS, data, response);
        else
          axi_write(STEP_ADDRESS, 32'h7, 4'hF, response);
      end
      begin
        while (edges < issue_edge + offset)
          @(negedge clk);
        forget_core_state();
        rst_n = 1'b0;
        assert_edge = edges;
        close_port_after(12);
        wait_cycles(20);
        rst_n = 1'b1;
        release_edge = edges;
        open_port_after(INIT_CYCLES);
      end
    join

    late = accept_edge > release_edge;
    if (late) begin
      if (response !== OKAY || (is_read && data !== RESET_STEP))
        fail($sformatf("access taken after the core reset answered %b with 0x%08h", response, data));
      expected_step = is_read ? RESET_STEP : 32'h7;
    end else if (response === SLVERR) begin
      if (data !== 32'h0 && is_read)
        fail($sformatf("read cut by the core reset returned SLVERR with data 0x%08h", data));
      if (response_edge - assert_edge <= 2)
        fail($sformatf("response valid %0d edges after the core reset was asserted turned to SLVERR",
                       response_edge - assert_edge));
      expected_step = RESET_STEP;
    end else begin
      if (response !== OKAY || (is_read && data !== old_step))
        fail($sformatf("access cut by the core reset answered %b with 0x%08h, expected OKAY with 0x%08h or SLVERR",
                       response, data, old_step));
      if (response_edge - assert_edge > 12)
        fail($sformatf("access taken before the core reset answered OKAY %0d edges after it",
                       response_edge - assert_edge));
      expected_step = RESET_STEP;
    end
    $display("core reset %0d edges after a %0s was issued: taken at %0d, answered %b at %0d edges from the reset",
             offset, kind, accept_edge - assert_edge, response, response_edge - assert_edge);

    first_access(STATUS_ADDRESS, data);
    if (data !== STATUS_READY)
      fail($sformatf("STATUS reads 0x%08h after a core reset", data));
    check_settings();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    bit          accepted;

    load_case("workload");
    watchdog_cycles = 200000;
    apply_events(1'b1);
    start_traffic(symbol_count, 1'b0);
    wait_outputs(150);

    // a readback that cannot complete while the enable is low
    pause_now();
    write_register(TAP_SELECT_ADDRESS, tap_select_word(centre, 0));
    check_register(STATUS_ADDRESS, STATUS_READY | STATUS_RUNNING | STATUS_TAP_PENDING, 32'h1B);

    idle_enable = 1'b0;
    for (int offset = -2; offset < 8; offset++)
      core_reset_around_access(offset, offset % 2 == 0);

    // the port stays shut through reset and init, and valids are ignored
    drive_point();
    forget_core_state();
    rst_n = 1'b0;
    close_port_after(12);
    junk_valids = 1'b1;
    wait_cycles(6);
    idle_enable = 1'b1;
    wait_cycles(10);
    drive_point();
    rst_n = 1'b1;
    open_port_after(INIT_CYCLES);
    fork
      begin
        wait_cycles(20);
        junk_valids = 1'b0;
      end
    join_none
    first_access(STEP_ADDRESS, data);
    if (data !== RESET_STEP)
      fail($sformatf("STEP reads 0x%08h after the core reset", data));
    check_settings();
    check_register(COMMAND_ADDRESS, 32'h0);
    check_register(STATUS_ADDRESS, STATUS_READY);
    check_register(SYMBOLS_ADDRESS, 32'h0);
    check_register(EVENTS_ADDRESS, 32'h0);

    // traffic again from the first pair
    apply_events(1'b1);
    start_traffic(symbol_count, 1'b0);
    wait_outputs(150);
    pause_now();
    check_counters();

    // a response that is already valid survives a core reset
    drive_point();
    offer_write(STEP_ADDRESS, expected_step, 4'hF);
    s_axi_bready = 1'b0;
    wait_write_accept(accepted);
    drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (int waited = 0; waited < axi_limit && s_axi_bvalid !== 1'b1; waited++)
      sample_point();
    drive_point();
    forget_core_state();
    rst_n = 1'b0;
    close_port_after(12);
    for (int waited = 0; waited < 30; waited++) begin
      sample_point();
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY)
        fail($sformatf("held write response changed in the core reset: bvalid %b bresp %b", s_axi_bvalid,
                       s_axi_bresp));
    end
    drive_point();
    rst_n = 1'b1;
    open_port_after(INIT_CYCLES);
    s_axi_bready = 1'b1;
    wait_write_response(response);
    if (response !== OKAY)
      fail($sformatf("held write response is %b", response));
    first_access(STEP_ADDRESS, data);
    if (data !== RESET_STEP)
      fail($sformatf("STEP reads 0x%08h after the second core reset", data));
  endtask

  task automatic assert_axi_reset();
    aresetn = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    close_port_after(8);
  endtask

  // accesses cut by the reset get no response, which the monitor checks from the release on
  task automatic release_axi_reset();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    wait_cycles(16);
    drive_point();
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    aresetn = 1'b1;
    port_closed = 1'b1;
    open_port_after(2);
  endtask

  task automatic axi_reset_pulse();
    assert_axi_reset();
    release_axi_reset();
  endtask

  task automatic check_write_refused(input int count);
    repeat (count) begin
      sample_point();
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1)
        fail($sformatf("half a write taken: awvalid %b wvalid %b awready %b wready %b", s_axi_awvalid, s_axi_wvalid,
                       s_axi_awready, s_axi_wready));
    end
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    bit          accepted;
    int          count;

    load_case("workload");
    count = symbol_count < 700 ? symbol_count : 700;
    watchdog_cycles = FRAME * count + 100000;
    apply_events(1'b1);
    start_traffic(count, 1'b0);
    wait_outputs(60);

    // a settings write cut at each point around the edge that takes it
    for (int offset = 0; offset < 8; offset++) begin
      drive_point();
      offer_write(offset % 2 == 1 ? LOOP_ADDRESS : STEP_ADDRESS, offset % 2 == 1 ? expected_loop : expected_step, 4'hF);
      s_axi_bready = 1'b1;
      wait_write_accept(accepted);
      if (offset == 0) begin
        #(period_ns / 8);
        assert_axi_reset();
      end
      drive_point();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      if (offset > 0) begin
        repeat (offset - 1) @(negedge clk);
        #(period_ns / 8);
        assert_axi_reset();
      end
      release_axi_reset();
      first_access(STEP_ADDRESS, data);
      check_settings();
      wait_outputs(60 + 20 * (offset + 1));
    end

    // halves of a write that was never taken are lost
    drive_point();
    s_axi_awaddr = STEP_ADDRESS;
    s_axi_awvalid = 1'b1;
    check_write_refused(8);
    axi_reset_pulse();
    first_access(STEP_ADDRESS, data);
    drive_point();
    s_axi_wdata = 32'h3;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    check_write_refused(8);
    axi_reset_pulse();
    first_access(LOOP_ADDRESS, data);
    check_settings();

    // a write that was answered has reached the registers, and its response is dropped
    drive_point();
    offer_write(TAP_SELECT_ADDRESS, tap_select_word(centre, 9), 4'hF);
    s_axi_bready = 1'b0;
    wait_write_accept(accepted);
    drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (int waited = 0; waited < axi_limit && s_axi_bvalid !== 1'b1; waited++)
      sample_point();
    expected_tap_select = tap_select_word(centre, 9);
    tap_select_known = 1'b1;
    axi_reset_pulse();
    first_access(TAP_SELECT_ADDRESS, data);
    check_settings();

    // a read taken and not yet returned
    drive_point();
    s_axi_araddr = SYMBOLS_ADDRESS;
    s_axi_arvalid = 1'b1;
    wait_read_accept(accepted);
    drive_point();
    s_axi_arvalid = 1'b0;
    wait_cycles(1);
    axi_reset_pulse();
    first_access(STEP_ADDRESS, data);
    check_settings();
    wait_tap_valid();

    wait_outputs(count);
    pause_now();
    check_settings();
    check_counters();
  endtask

  task automatic test_idle_reset();
    logic [31:0] data;

    load_case("workload");
    watchdog_cycles = 100000;

    // power-up with the enable low
    wait_cycles(200);
    check_register(STATUS_ADDRESS, STATUS_READY);

    apply_events(1'b1);
    start_traffic(symbol_count, 1'b0);
    wait_outputs(100);

    // a write in a gap of ten cycles
    pause_now();
    fork
      begin
        wait_cycles(10);
        resume();
      end
    join_none
    write_register(TAP_SELECT_ADDRESS, tap_select_word(2, 6));
    check_register(TAP_SELECT_ADDRESS, tap_select_word(2, 6));

    // every access completes while the enable stays low
    wait_outputs(130);
    pause_now();
    check_counters();
    write_register(STEP_ADDRESS, expected_step);
    check_settings();
    write_register(TAP_SELECT_ADDRESS, tap_select_word(1, 3));
    check_register(STATUS_ADDRESS, STATUS_READY | STATUS_RUNNING | STATUS_TAP_PENDING, 32'h1B);
    check_register(TAP_SELECT_ADDRESS, tap_select_word(1, 3));
    wait_cycles(100);
    check_register(STATUS_ADDRESS, STATUS_READY | STATUS_RUNNING | STATUS_TAP_PENDING, 32'h1B);
    resume();
    wait_tap_valid();
    wait_outputs(200);

    // core reset with the enable low, and 200 cycles before any traffic
    pause_now();
    idle_enable = 1'b0;
    forget_core_state();
    rst_n = 1'b0;
    close_port_after(12);
    wait_cycles(16);
    drive_point();
    rst_n = 1'b1;
    open_port_after(INIT_CYCLES);
    first_access(STATUS_ADDRESS, data);
    if (data !== STATUS_READY)
      fail($sformatf("STATUS reads 0x%08h after a core reset with the enable low", data));
    check_settings();
    wait_cycles(200);

    apply_events(1'b1);
    start_traffic(symbol_count, 1'b0);
    wait_outputs(200);
    pause_now();
    check_counters();

    // A valid registered in the last cycle before READY is ignored, and one registered in the first
    // cycle of READY is taken. Each is driven on the falling edge before the rising edge that registers it.
    idle_enable = 1'b0;
    for (int late = 0; late < 2; late++) begin
      forget_core_state();
      drive_point();
      rst_n = 1'b0;
      close_port_after(12);
      wait_cycles(16);
      drive_point();
      rst_n = 1'b1;
      lone_valid_edge = edges + READY_EDGE - 2 + late;
      open_port_after(INIT_CYCLES);
      first_access(STATUS_ADDRESS, data);
      wait_cycles(8);
      if (late == 1)
        check_register(STATUS_ADDRESS, STATUS_READY | STATUS_RUNNING);
      else
        check_register(STATUS_ADDRESS, STATUS_READY);
    end
  endtask

  // valid ports in reset

  // normal operation after a reset: the workload from its first pair, then the counters and settings
  task automatic check_operation(input int count);
    apply_events(1'b1);
    start_traffic(symbol_count, 1'b0);
    wait_outputs(count);
    pause_now();
    check_counters();
    check_settings();
  endtask

  // returns just after the rising clk edge that raises sym_valid
  task automatic wait_symbol_rise();
    for (int waited = 0; waited < 4 * FRAME; waited++) begin
      @(posedge clk);
      #(EDGE_NS);
      if (sym_valid === 1'b1)
        return;
    end
    fail("no symbol presented to cut");
  endtask

  // rst_n falls in a symbol's cycle, for a pulse in the high half of clk or for 16 cycles
  task automatic cut_symbol(input bit pulse);
    logic [31:0] data;

    wait_symbol_rise();
    forget_core_state();

    // the symbol of this cycle is cut, so none is expected at the next check
    now_started = 1'b0;
    rst_n = 1'b0;
    close_port_after(12);
    junk_valids = 1'b1;
    if (pulse) begin
      #(0.35 * period_ns - EDGE_NS);
      expect_low("sym_valid", sym_valid, "in a short rst_n pulse");
      #(0.05 * period_ns);
      rst_n = 1'b1;
      open_port_after(INIT_CYCLES);
      #(0.05 * period_ns);
      expect_low("sym_valid", sym_valid, "after a short rst_n pulse, before the next clk edge");

      // an access taken before the engine sees the reset would end with SLVERR
      wait_cycles(12);
    end else begin
      // checked before the next rising edge, well inside the fall time allowed
      #(period_ns - 2 * EDGE_NS);
      expect_low("sym_valid", sym_valid, $sformatf("%0.3f ns after rst_n fell", period_ns - 2 * EDGE_NS));
      core_quiet = 1'b1;
      wait_cycles(16);
      drive_point();
      rst_n = 1'b1;
      open_port_after(INIT_CYCLES);
    end
    fork
      begin
        wait_cycles(20);
        junk_valids = 1'b0;
      end
    join_none

    // reset and init in full: no symbol, no first valid taken, settings and counters cleared
    first_access(STATUS_ADDRESS, data);
    if (data !== STATUS_READY)
      fail($sformatf("STATUS reads 0x%08h after rst_n fell in a symbol's cycle", data));
    check_settings();
    check_counters();
    check_operation(150);
  endtask

  // an access to STEP whose response is left pending, with BREADY and RREADY low
  task automatic pend_response(input bit is_read, input logic [31:0] value);
    bit accepted;

    drive_point();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (is_read) begin
      s_axi_araddr = STEP_ADDRESS;
      s_axi_arvalid = 1'b1;
      wait_read_accept(accepted);
    end else begin
      offer_write(STEP_ADDRESS, value, 4'hF);
      wait_write_accept(accepted);
    end
    drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (int waited = 0; waited < 8 && s_axi_bvalid !== 1'b1 && s_axi_rvalid !== 1'b1; waited++)
      sample_point();
    if ((is_read ? s_axi_rvalid : s_axi_bvalid) !== 1'b1)
      fail($sformatf("no %s response to hold", is_read ? "read" : "write"));
    if (!is_read)
      note_write(STEP_ADDRESS, value, 4'hF, s_axi_bresp);
  endtask

  function automatic logic response_valid(input bit is_read);
    return is_read ? s_axi_rvalid : s_axi_bvalid;
  endfunction

  // aresetn pulses in the high half of clk while a response is pending, and the response is dropped
  task automatic response_pulse(input bit is_read);
    logic [31:0] data;
    string       port;

    port = is_read ? "s_axi_rvalid" : "s_axi_bvalid";
    pend_response(is_read, 32'h09 + 32'(is_read));
    @(posedge clk);
    #(EDGE_NS);
    if (response_valid(is_read) !== 1'b1)
      fail($sformatf("%s is %b when aresetn falls", port, response_valid(is_read)));
    aresetn = 1'b0;
    port_closed = 1'b1;
    #(0.35 * period_ns - EDGE_NS);
    expect_low(port, response_valid(is_read), "in a short aresetn pulse");
    #(0.05 * period_ns);
    aresetn = 1'b1;
    #(0.05 * period_ns);
    expect_low(port, response_valid(is_read), "after a short aresetn pulse, before the next clk edge");
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    open_port_after(2);

    // no access until the synchronizer has released the engine, so that the quiet check spans it
    wait_cycles(12);
    first_access(STEP_ADDRESS, data);
    if (data !== expected_step)
      fail($sformatf("STEP reads 0x%08h after a short aresetn pulse, expected 0x%08h", data, expected_step));
  endtask

  // aresetn falls just after a rising aclk edge with a response pending and a write offered behind it,
  // which is withdrawn before the release
  task automatic response_reset(input bit is_read);
    logic [31:0] data;
    string       port;

    port = is_read ? "s_axi_rvalid" : "s_axi_bvalid";
    pend_response(is_read, 32'h05 + 32'(is_read));
    drive_point();
    offer_write(STEP_ADDRESS, 32'h1B, 4'hF);
    check_write_refused(4);
    @(posedge aclk);
    #(EDGE_NS);
    if (response_valid(is_read) !== 1'b1)
      fail($sformatf("%s is %b when aresetn falls", port, response_valid(is_read)));
    aresetn = 1'b0;
    port_closed = 1'b1;
    #(RESET_FALL_NS);
    expect_low(port, response_valid(is_read), $sformatf("%0.1f ns after aresetn fell", RESET_FALL_NS));
    check_write_refused(12);
    release_axi_reset();

    first_access(STEP_ADDRESS, data);
    if (data !== expected_step)
      fail($sformatf("STEP reads 0x%08h after a write withdrawn in the AXI reset, expected 0x%08h", data,
                     expected_step));
    check_settings();
  endtask

  // after the core_reset part, which ends with the core out of reset and no traffic
  task automatic test_symbol_reset();
    watchdog_cycles = cycle + 60000;
    reset_checks = 1'b1;
    apply_events(1'b1);
    start_traffic(symbol_count, 1'b0);
    wait_outputs(100);
    cut_symbol(1'b0);
  endtask

  // after the axi_reset part, with the stream paused
  task automatic test_response_reset();
    logic [31:0] step;

    watchdog_cycles = cycle + 60000;
    reset_checks = 1'b1;
    step = expected_step;
    response_reset(1'b0);
    response_reset(1'b1);

    // STEP is restored before any enabled cycle, so the stream still follows the model
    write_register(STEP_ADDRESS, step);
    check_settings();
    out_limit = symbol_count;
    resume();
    wait_outputs(out_seen + 150);
    pause_now();
    check_counters();
    check_settings();
  endtask

  // after the idle_reset part, which leaves a lone valid taken with the enable low
  task automatic test_short_reset();
    logic [31:0] data;

    watchdog_cycles = cycle + 60000;
    reset_checks = 1'b1;
    response_pulse(1'b0);
    response_pulse(1'b1);
    check_settings();

    // core reset to drop the lone valid
    idle_enable = 1'b1;
    forget_core_state();
    drive_point();
    rst_n = 1'b0;
    close_port_after(12);
    wait_cycles(16);
    drive_point();
    rst_n = 1'b1;
    open_port_after(INIT_CYCLES);
    first_access(STATUS_ADDRESS, data);
    if (data !== STATUS_READY)
      fail($sformatf("STATUS reads 0x%08h after the core reset before the short pulses", data));

    apply_events(1'b1);
    start_traffic(symbol_count, 1'b0);
    wait_outputs(100);
    cut_symbol(1'b1);
  endtask

  task automatic test_readback();
    logic [45:0] tap;
    logic [31:0] data;
    int          lane_a;
    int          lane_b;
    int          fir;

    load_case("workload");
    watchdog_cycles = 150000;

    write_register(CONTROL_ADDRESS, 32'h1);
    start_traffic(0, 1'b0, 1);
    wait_cycles(4 * FRAME);

    // a new request while the old one may be anywhere in the lanes
    for (int delay = 0; delay < 40; delay++) begin
      fir = 5 * (delay % 4);
      lane_a = delay % 2 == 1 ? centre : draw_range(0, taps - 1);
      lane_b = delay % 2 == 1 ? (centre + 1 + draw_range(0, taps - 2)) % taps : centre;
      write_register(TAP_SELECT_ADDRESS, tap_select_word(lane_a, fir));
      wait_cycles(delay);
      write_register(TAP_SELECT_ADDRESS, tap_select_word(lane_b, fir));
      wait_tap_valid();
      read_tap_result(tap);
      if (tap !== identity_tap(lane_b, fir))
        fail($sformatf("readback of lane %0d FIR %0d after lane %0d (%0d cycles apart) gave I %0d Q %0d", lane_b,
                       fir, lane_a, delay, $signed(tap[22:0]), $signed(tap[45:23])));
    end

    // a request left waiting through a stall, then replaced
    for (int round = 0; round < 2; round++) begin
      lane_a = round == 1 ? 0 : centre;
      lane_b = round == 1 ? centre : 0;
      pause_now();
      write_register(TAP_SELECT_ADDRESS, tap_select_word(lane_a, 15));
      wait_cycles(100);
      check_register(STATUS_ADDRESS, STATUS_READY | STATUS_RUNNING | STATUS_TAP_PENDING, 32'h1B);
      write_register(TAP_SELECT_ADDRESS, tap_select_word(lane_b, 15));
      resume();
      wait_tap_valid();
      read_tap_result(tap);
      if (tap !== identity_tap(lane_b, 15))
        fail($sformatf("readback of lane %0d FIR 15 after a stalled one of lane %0d gave I %0d Q %0d", lane_b, lane_a,
                       $signed(tap[22:0]), $signed(tap[45:23])));
    end

    // an AXI reset while a readback is pending
    pause_now();
    write_register(TAP_SELECT_ADDRESS, tap_select_word(centre, 10));
    expected_tap_select = tap_select_word(centre, 10);
    tap_select_known = 1'b1;
    axi_reset_pulse();
    first_access(STATUS_ADDRESS, data);
    if (data[4:3] !== 2'b10)
      fail($sformatf("STATUS reads 0x%08h after an AXI reset with a readback pending", data));
    check_settings();
    resume();
    wait_tap_valid();
    read_tap_result(tap);
    if (tap !== identity_tap(centre, 10))
      fail($sformatf("readback pending through an AXI reset gave I %0d Q %0d", $signed(tap[22:0]),
                     $signed(tap[45:23])));
    pause_now();
    check_counters();
  endtask

  // second part of the gaps runs: gaps through init, save, restore and readback, and a stretch of toggling,
  // on the events case, whose register writes hold the saves and restores that its vectors follow

  // enabled cycle from which the taps are the case's final taps, -1 if the case has no such frame
  int stable_cycle = -1;
  int exact_readbacks = 0;
  int open_readbacks = 0;

  task automatic wait_enabled(input int enabled_cycle);
    for (int waited = 0; next_cycle < enabled_cycle; waited++) begin
      if (waited > 100000) begin
        fail($sformatf("enabled cycle %0d never reached", enabled_cycle));
        return;
      end
      @(negedge clk);
    end
  endtask

  // A readback of a random tap. A forced one is requested in a pause, runs at most three enabled cycles,
  // which cannot reach stage A of its FIR, and pauses again, so that STATUS must show it pending. Its
  // result is checked against the case's final taps once those are in force, and for completion before.
  task automatic gap_readback(input bit forced);
    logic [45:0] tap;
    int          lane;
    int          fir;
    bit          exact;

    lane = draw_op(0, taps - 1);
    fir = draw_op(0, 15);
    if (forced) begin
      pause_now();
      fir = (next_cycle % FRAME + 3 + draw_op(0, 11)) % FRAME;
    end
    exact = stable_cycle >= 0 && next_cycle >= stable_cycle;
    write_register(TAP_SELECT_ADDRESS, tap_select_word(lane, fir));
    if (forced) begin
      resume();
      pause_at(next_cycle + draw_op(1, 3));
      check_register(STATUS_ADDRESS, STATUS_READY | STATUS_RUNNING | STATUS_TAP_PENDING, 32'h1B);
      wait_cycles(draw_op(0, 30));
      resume();
    end
    wait_tap_valid();
    read_tap_result(tap);
    if (exact) begin
      exact_readbacks++;
      if (tap !== tap_words[16 * lane + fir])
        fail($sformatf("readback of lane %0d FIR %0d in gaps gave (I %0d, Q %0d), expected (I %0d, Q %0d)", lane,
                       fir, $signed(tap[22:0]), $signed(tap[45:23]), $signed(tap_words[16 * lane + fir][22:0]),
                       $signed(tap_words[16 * lane + fir][45:23])));
    end else begin
      open_readbacks++;
    end
  endtask

  // readbacks, and the toggling stretch if asked, at random enabled cycles that leave room before limit
  task automatic gap_operations(input int limit, input bit with_toggle);
    int last;
    int count;

    last = limit - 12 * FRAME;
    if (with_toggle && next_cycle < last) begin
      wait_enabled(next_cycle + draw_op(0, (last - next_cycle) / 2));
      toggle_left = draw_op(2, 5) * 2 * FRAME;
      while (toggle_left > 0)
        @(negedge clk);
    end
    count = draw_op(1, 3);
    for (int r = 0; r < count && next_cycle < last; r++) begin
      wait_enabled(next_cycle + draw_op(0, (last - next_cycle) / (count - r)));
      gap_readback(draw_op(0, 1) == 1);
    end
  endtask

  // a pause in the frame that carries out the save or restore written for frame, or before it if the pause
  // for the next writes comes first
  task automatic command_gap(input int frame, input int limit);
    int low;
    int high;

    low = FRAME * (frame + 1);
    high = FRAME * (frame + 2) - 1 < limit - 1 ? FRAME * (frame + 2) - 1 : limit - 1;
    if (low < next_cycle + 1)
      low = next_cycle + 1;
    if (low > high) begin
      low = next_cycle + 1;
      high = limit - 1;
    end
    if (low > high)
      return;
    pause_at(draw_op(low, high));
    wait_cycles(draw_op(0, 40));
    resume();
  endtask

  task automatic test_gap_ops();
    int          stop_frame [MAX_EVENTS];
    int          stop_cycle [MAX_EVENTS];
    int          stop_count;
    int          freeze_from;
    int          last_command;
    int          frame;
    int          index;
    bit          command;
    logic [31:0] data;

    // traffic stops before the case changes, and the core reset below follows
    drive_point();
    forget_core_state();
    load_case("events");
    watchdog_cycles = cycle + 5 * FRAME * symbol_count + 60000;

    // the taps are the final ones once frozen and past the last save or restore, which may wait a frame
    freeze_from = -1;
    last_command = -1;
    for (int e = 0; e < event_count; e++) begin
      if (event_words[e][63:32] == 32'(CONTROL_ADDRESS))
        freeze_from = event_words[e][0] ? int'(event_words[e][95:64]) : -1;
      if (event_words[e][63:32] == 32'(COMMAND_ADDRESS))
        last_command = int'(event_words[e][95:64]);
    end
    if (freeze_from >= 0)
      stable_cycle = FRAME * ((freeze_from > last_command + 2 ? freeze_from : last_command + 2) + 1);

    // a core reset with the enable low into init, then toggling in every cycle to past the end of init
    drive_point();
    idle_enable = 1'b0;
    rst_n = 1'b0;
    close_port_after(12);
    wait_cycles(16);
    drive_point();
    rst_n = 1'b1;
    open_port_after(INIT_CYCLES);
    fork
      begin
        wait_cycles(draw_op(6, 24));
        toggle_left = 2 * INIT_CYCLES;
      end
    join_none
    first_access(STATUS_ADDRESS, data);
    if (data !== STATUS_READY)
      fail($sformatf("STATUS reads 0x%08h after a core reset with the enable low and toggling", data));
    check_settings();
    while (toggle_left > 0)
      @(negedge clk);
    idle_enable = 1'b1;

    // each frame with register writes, paused at a random phase of the frame before it, as the case places them
    stop_count = 0;
    for (int e = 0; e < event_count; e++) begin
      frame = int'(event_words[e][95:64]);
      if (frame > 0 && (stop_count == 0 || stop_frame[stop_count - 1] != frame)) begin
        stop_frame[stop_count] = frame;
        stop_cycle[stop_count] = FRAME * frame + draw_op(0, FRAME - 1);
        stop_count++;
      end
    end

    apply_events(1'b1);
    stalled_valids = 0;
    start_traffic(symbol_count, 1'b1);
    index = 0;
    for (int s = 0; s < stop_count; s++) begin
      gap_operations(stop_cycle[s], s == 0);
      pause_at(stop_cycle[s]);
      command = 1'b0;
      for (; index < event_count && int'(event_words[index][95:64]) <= stop_frame[s]; index++) begin
        if (int'(event_words[index][95:64]) == stop_frame[s]) begin
          write_register(event_words[index][39:32], event_words[index][31:0]);
          command |= event_words[index][63:32] == 32'(COMMAND_ADDRESS);
        end
      end
      wait_cycles(4);
      resume();
      if (command)
        command_gap(stop_frame[s], s + 1 < stop_count ? stop_cycle[s + 1] : FRAME * (symbol_count + 2));
    end

    // the end of the case and the frames after it, with the final taps in force
    gap_operations(FIRST_OUTPUT + FRAME * (symbol_count - 1), 1'b0);
    wait_outputs(symbol_count);
    for (int r = 0; r < 4; r++)
      gap_readback(r % 2 == 1);
    pause_now();
    $display("events case: %0d symbols by cycle %0d, %0d pairs sent in stalled cycles", symbol_count, cycle,
             stalled_valids);
    $display("%0d readbacks checked against the final taps, %0d before them checked for completion only",
             exact_readbacks, open_readbacks);
    if (stalled_valids == 0)
      fail("no pair was sent in a stalled cycle");
    if (exact_readbacks == 0)
      fail("no readback was checked against the final taps");
    check_counters();
    check_settings();
    check_register(COMMAND_ADDRESS, 32'h0);
  endtask

  initial begin
    int    seed;
    string start_mode;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("start=%s", start_mode));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    op_state = 32'h2545_F491 ^ (32'(seed) * 32'h27D4_EB2F);
    if (op_state == 0)
      op_state = 1;
    $display("test %s seed %0d clk period %0.4f ns%s", test_name, seed, period_ns,
             start_mode == "" ? "" : {" start ", start_mode});

    // valid ports checked through power-up
    if (start_mode == "clockless") begin
      clockless_power_up();
    end else begin
      if (start_mode != "")
        fail($sformatf("no start named %s", start_mode));
      reset_checks = 1'b1;
      core_quiet = 1'b1;
      axi_quiet = 1'b1;
      power_up(test_name == "idle_reset");
    end
    reset_checks = 1'b0;
    core_quiet = 1'b0;
    axi_quiet = 1'b0;

    case (test_name)
      "workload":    test_workload();
      "gaps": begin
        test_gaps();
        report_gap_coverage("gaps of the workload part:", 1'b0);
        test_gap_ops();
      end
      "registers":   test_registers();
      "events":      run_frozen_case("events");
      "sweep":       run_frozen_case("sweep");
      "stress":      run_frozen_case("stress");
      "valid":       test_valid();
      "core_reset": begin
        test_core_reset();
        test_symbol_reset();
      end
      "axi_reset": begin
        test_axi_reset();
        test_response_reset();
      end
      "idle_reset": begin
        test_idle_reset();
        test_short_reset();
      end
      "readback":    test_readback();
      default:       fail($sformatf("no test named %s", test_name));
    endcase
    wait_cycles(8);
    if (test_name == "gaps")
      report_gap_coverage("GAP COVERAGE", 1'b1);
    finish_bench();
  end

endmodule
