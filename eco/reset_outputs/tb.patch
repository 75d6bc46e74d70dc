diff --git a/tb/amberjack_meq_tb.sv b/tb/amberjack_meq_tb.sv
index 9f48c23..83da45f 100644
--- a/tb/amberjack_meq_tb.sv
+++ b/tb/amberjack_meq_tb.sv
@@ -43,6 +43,11 @@ module amberjack_meq_tb;
   // four synchronizer stages and 33 cycles to READY, counted in rising clk edges after rst_n is released
   localparam int READY_EDGE = 37;
 
+  // a valid port falls at most this long after its reset input falls
+  localparam realtime RESET_FALL_NS = 1.0;
+  // reset edges placed just after a rising clk edge
+  localparam realtime EDGE_NS = 0.02;
+
   logic         clk = 1'b0;
   logic         aclk = 1'b0;
   logic         rst_n = 1'b0;
@@ -82,6 +87,7 @@ module amberjack_meq_tb;
   // clocks
 
   real period_ns = 0.6667;
+  bit  clocks_stopped = 1'b0;
 
   initial begin
     int  period_ps;
@@ -96,6 +102,7 @@ module amberjack_meq_tb;
     // aclk toggles on every rising clk edge, so its rising edges are aligned
     forever begin
       #(low_ns);
+      wait (!clocks_stopped);
       clk = 1'b1;
       aclk = ~aclk;
       #(high_ns);
@@ -525,9 +532,9 @@ module amberjack_meq_tb;
       fail($sformatf("sym_valid is %b in enabled cycle %0d (enable %b, traffic %b), expected %b", sym_valid,
                      now_cycle, now_enable, now_started, expected));
 
-    // until outputs_known the synchronized core reset has not yet reached the output register
-    // (specification, section Resets), so a high sym_valid then is no symbol and is not counted
-    if (outputs_known && sym_valid === 1'b1)
+    // sym_valid is low in reset from power-up on (specification, section Resets), so it counts from the
+    // first clk edge
+    if (sym_valid === 1'b1)
       symbols_seen++;
 
     if (sym_valid === 1'b1 && expected) begin
@@ -988,6 +995,82 @@ module amberjack_meq_tb;
     join_none
   endtask
 
+  // valid ports held low by the resets
+  //
+  // while a reset input is low its valids must be low from RESET_FALL_NS after the fall, and after the
+  // release until the bench starts traffic or offers an access again. the checks run through power-up and
+  // in the reset parts that set reset_checks, which set the quiet flags themselves where they check earlier.
+  // each reset edge reports its first failure only.
+
+  bit      reset_checks = 1'b0;
+  bit      core_quiet = 1'b0;
+  bit      axi_quiet = 1'b0;
+  bit      core_reported = 1'b0;
+  bit      axi_reported = 1'b0;
+  realtime core_fall = 0.0;
+  realtime axi_fall = 0.0;
+
+  always @(negedge rst_n) begin
+    core_fall = $realtime;
+    core_reported = 1'b0;
+  end
+
+  always @(negedge aresetn) begin
+    axi_fall = $realtime;
+    axi_reported = 1'b0;
+  end
+
+  always @(posedge rst_n)
+    if (reset_checks) begin
+      core_quiet = 1'b1;
+      core_reported = 1'b0;
+      wait (traffic_on);
+      core_quiet = 1'b0;
+    end
+
+  always @(posedge aresetn)
+    if (reset_checks) begin
+      axi_quiet = 1'b1;
+      axi_reported = 1'b0;
+      wait (s_axi_arvalid === 1'b1 || s_axi_awvalid === 1'b1);
+      axi_quiet = 1'b0;
+    end
+
+  task automatic check_quiet();
+    if (!reset_checks)
+      return;
+    if ((core_quiet || rst_n === 1'b0 && $realtime >= core_fall + RESET_FALL_NS) && sym_valid !== 1'b0
+        && !core_reported) begin
+      core_reported = 1'b1;
+      fail($sformatf("sym_valid is %b at %0.3f ns, rst_n %b", sym_valid, $realtime, rst_n));
+    end
+    if ((axi_quiet || aresetn === 1'b0 && $realtime >= axi_fall + RESET_FALL_NS)
+        && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) && !axi_reported) begin
+      axi_reported = 1'b1;
+      fail($sformatf("bvalid %b rvalid %b at %0.3f ns, aresetn %b", s_axi_bvalid, s_axi_rvalid, $realtime,
+                     aresetn));
+    end
+  endtask
+
+  // a quarter period after every clk edge
+  always @(posedge clk or negedge clk) begin
+    #(period_ns / 4);
+    check_quiet();
+  end
+
+  // with the clocks stopped
+  task automatic watch_quiet(input realtime length);
+    for (realtime waited = 0.0; waited < length; waited += 0.25) begin
+      #0.25;
+      check_quiet();
+    end
+  endtask
+
+  task automatic expect_low(input string port, input logic value, input string point);
+    if (value !== 1'b0)
+      fail($sformatf("%s is %b %s", port, value, point));
+  endtask
+
   // first access after a reset: issued at once, taken when the port opens
   task automatic first_access(input logic [7:0] address, output logic [31:0] data);
     axi_limit = 1000;
@@ -995,9 +1078,18 @@ module amberjack_meq_tb;
     axi_limit = 3000;
   endtask
 
-  task automatic power_up(input bit enable_low);
+  task automatic read_identity();
     logic [31:0] id;
 
+    first_access(ID_ADDRESS, id);
+    if (id[31:8] !== 24'h4D45_01 || id[7:0] < 6 || id[7:0] > 16)
+      fail($sformatf("ID reads 0x%08h", id));
+    taps = id[7:0] >= 6 && id[7:0] <= 16 ? int'(id[7:0]) : 12;
+    centre = 2 * (taps / 4) + 1;
+    check_register(STATUS_ADDRESS, STATUS_READY);
+  endtask
+
+  task automatic power_up(input bit enable_low);
     idle_enable = !enable_low;
     wait_cycles(12);
     outputs_known = 1'b1;
@@ -1006,12 +1098,32 @@ module amberjack_meq_tb;
     rst_n = 1'b1;
     port_closed = 1'b1;
     open_port_after(INIT_CYCLES);
-    first_access(ID_ADDRESS, id);
-    if (id[31:8] !== 24'h4D45_01 || id[7:0] < 6 || id[7:0] > 16)
-      fail($sformatf("ID reads 0x%08h", id));
-    taps = id[7:0] >= 6 && id[7:0] <= 16 ? int'(id[7:0]) : 12;
-    centre = 2 * (taps / 4) + 1;
-    check_register(STATUS_ADDRESS, STATUS_READY);
+    read_identity();
+  endtask
+
+  // without a clock a reset level held from time 0 clears no register in simulation, so both resets fall
+  // at 0.1 ns. they are released before the clocks start.
+  task automatic clockless_power_up();
+    clocks_stopped = 1'b1;
+    rst_n = 1'b1;
+    aresetn = 1'b1;
+    #0.1;
+    rst_n = 1'b0;
+    aresetn = 1'b0;
+    reset_checks = 1'b1;
+    watch_quiet(10.0);
+    aresetn = 1'b1;
+    watch_quiet(2.0);
+    rst_n = 1'b1;
+    watch_quiet(8.0);
+
+    // the registers take the synchronized resets on the third edge
+    clocks_stopped = 1'b0;
+    wait_cycles(4);
+    outputs_known = 1'b1;
+    port_closed = 1'b1;
+    open_port_after(INIT_CYCLES - 4);
+    read_identity();
   endtask
 
   // tests
@@ -1698,6 +1810,229 @@ module amberjack_meq_tb;
     end
   endtask
 
+  // valid ports in reset
+
+  // normal operation after a reset: the workload from its first pair, then the counters and settings
+  task automatic check_operation(input int count);
+    apply_events(1'b1);
+    start_traffic(symbol_count, 1'b0);
+    wait_outputs(count);
+    pause_now();
+    check_counters();
+    check_settings();
+  endtask
+
+  // returns just after the rising clk edge that raises sym_valid
+  task automatic wait_symbol_rise();
+    for (int waited = 0; waited < 4 * FRAME; waited++) begin
+      @(posedge clk);
+      #(EDGE_NS);
+      if (sym_valid === 1'b1)
+        return;
+    end
+    fail("no symbol presented to cut");
+  endtask
+
+  // rst_n falls in a symbol's cycle, for a pulse in the high half of clk or for 16 cycles
+  task automatic cut_symbol(input bit pulse);
+    logic [31:0] data;
+
+    wait_symbol_rise();
+    forget_core_state();
+
+    // the symbol of this cycle is cut, so none is expected at the next check
+    now_started = 1'b0;
+    rst_n = 1'b0;
+    close_port_after(12);
+    junk_valids = 1'b1;
+    if (pulse) begin
+      #(0.35 * period_ns - EDGE_NS);
+      expect_low("sym_valid", sym_valid, "in a short rst_n pulse");
+      #(0.05 * period_ns);
+      rst_n = 1'b1;
+      open_port_after(INIT_CYCLES);
+      #(0.05 * period_ns);
+      expect_low("sym_valid", sym_valid, "after a short rst_n pulse, before the next clk edge");
+
+      // an access taken before the engine sees the reset would end with SLVERR
+      wait_cycles(12);
+    end else begin
+      // checked before the next rising edge, well inside the fall time allowed
+      #(period_ns - 2 * EDGE_NS);
+      expect_low("sym_valid", sym_valid, $sformatf("%0.3f ns after rst_n fell", period_ns - 2 * EDGE_NS));
+      core_quiet = 1'b1;
+      wait_cycles(16);
+      drive_point();
+      rst_n = 1'b1;
+      open_port_after(INIT_CYCLES);
+    end
+    fork
+      begin
+        wait_cycles(20);
+        junk_valids = 1'b0;
+      end
+    join_none
+
+    // reset and init in full: no symbol, no first valid taken, settings and counters cleared
+    first_access(STATUS_ADDRESS, data);
+    if (data !== STATUS_READY)
+      fail($sformatf("STATUS reads 0x%08h after rst_n fell in a symbol's cycle", data));
+    check_settings();
+    check_counters();
+    check_operation(150);
+  endtask
+
+  // an access to STEP whose response is left pending, with BREADY and RREADY low
+  task automatic pend_response(input bit is_read, input logic [31:0] value);
+    bit accepted;
+
+    drive_point();
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    if (is_read) begin
+      s_axi_araddr = STEP_ADDRESS;
+      s_axi_arvalid = 1'b1;
+      wait_read_accept(accepted);
+    end else begin
+      offer_write(STEP_ADDRESS, value, 4'hF);
+      wait_write_accept(accepted);
+    end
+    drive_point();
+    s_axi_arvalid = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    for (int waited = 0; waited < 8 && s_axi_bvalid !== 1'b1 && s_axi_rvalid !== 1'b1; waited++)
+      sample_point();
+    if ((is_read ? s_axi_rvalid : s_axi_bvalid) !== 1'b1)
+      fail($sformatf("no %s response to hold", is_read ? "read" : "write"));
+    if (!is_read)
+      note_write(STEP_ADDRESS, value, 4'hF, s_axi_bresp);
+  endtask
+
+  function automatic logic response_valid(input bit is_read);
+    return is_read ? s_axi_rvalid : s_axi_bvalid;
+  endfunction
+
+  // aresetn pulses in the high half of clk while a response is pending, and the response is dropped
+  task automatic response_pulse(input bit is_read);
+    logic [31:0] data;
+    string       port;
+
+    port = is_read ? "s_axi_rvalid" : "s_axi_bvalid";
+    pend_response(is_read, 32'h09 + 32'(is_read));
+    @(posedge clk);
+    #(EDGE_NS);
+    if (response_valid(is_read) !== 1'b1)
+      fail($sformatf("%s is %b when aresetn falls", port, response_valid(is_read)));
+    aresetn = 1'b0;
+    port_closed = 1'b1;
+    #(0.35 * period_ns - EDGE_NS);
+    expect_low(port, response_valid(is_read), "in a short aresetn pulse");
+    #(0.05 * period_ns);
+    aresetn = 1'b1;
+    #(0.05 * period_ns);
+    expect_low(port, response_valid(is_read), "after a short aresetn pulse, before the next clk edge");
+    write_outstanding = 1'b0;
+    read_outstanding = 1'b0;
+    open_port_after(2);
+
+    // no access until the synchronizer has released the engine, so that the quiet check spans it
+    wait_cycles(12);
+    first_access(STEP_ADDRESS, data);
+    if (data !== expected_step)
+      fail($sformatf("STEP reads 0x%08h after a short aresetn pulse, expected 0x%08h", data, expected_step));
+  endtask
+
+  // aresetn falls just after a rising aclk edge with a response pending and a write offered behind it,
+  // which is withdrawn before the release
+  task automatic response_reset(input bit is_read);
+    logic [31:0] data;
+    string       port;
+
+    port = is_read ? "s_axi_rvalid" : "s_axi_bvalid";
+    pend_response(is_read, 32'h05 + 32'(is_read));
+    drive_point();
+    offer_write(STEP_ADDRESS, 32'h1B, 4'hF);
+    check_write_refused(4);
+    @(posedge aclk);
+    #(EDGE_NS);
+    if (response_valid(is_read) !== 1'b1)
+      fail($sformatf("%s is %b when aresetn falls", port, response_valid(is_read)));
+    aresetn = 1'b0;
+    port_closed = 1'b1;
+    #(RESET_FALL_NS);
+    expect_low(port, response_valid(is_read), $sformatf("%0.1f ns after aresetn fell", RESET_FALL_NS));
+    check_write_refused(12);
+    release_axi_reset();
+
+    first_access(STEP_ADDRESS, data);
+    if (data !== expected_step)
+      fail($sformatf("STEP reads 0x%08h after a write withdrawn in the AXI reset, expected 0x%08h", data,
+                     expected_step));
+    check_settings();
+  endtask
+
+  // after the core_reset part, which ends with the core out of reset and no traffic
+  task automatic test_symbol_reset();
+    watchdog_cycles = cycle + 60000;
+    reset_checks = 1'b1;
+    apply_events(1'b1);
+    start_traffic(symbol_count, 1'b0);
+    wait_outputs(100);
+    cut_symbol(1'b0);
+  endtask
+
+  // after the axi_reset part, with the stream paused
+  task automatic test_response_reset();
+    logic [31:0] step;
+
+    watchdog_cycles = cycle + 60000;
+    reset_checks = 1'b1;
+    step = expected_step;
+    response_reset(1'b0);
+    response_reset(1'b1);
+
+    // STEP is restored before any enabled cycle, so the stream still follows the model
+    write_register(STEP_ADDRESS, step);
+    check_settings();
+    out_limit = symbol_count;
+    resume();
+    wait_outputs(out_seen + 150);
+    pause_now();
+    check_counters();
+    check_settings();
+  endtask
+
+  // after the idle_reset part, which leaves a lone valid taken with the enable low
+  task automatic test_short_reset();
+    logic [31:0] data;
+
+    watchdog_cycles = cycle + 60000;
+    reset_checks = 1'b1;
+    response_pulse(1'b0);
+    response_pulse(1'b1);
+    check_settings();
+
+    // core reset to drop the lone valid
+    idle_enable = 1'b1;
+    forget_core_state();
+    drive_point();
+    rst_n = 1'b0;
+    close_port_after(12);
+    wait_cycles(16);
+    drive_point();
+    rst_n = 1'b1;
+    open_port_after(INIT_CYCLES);
+    first_access(STATUS_ADDRESS, data);
+    if (data !== STATUS_READY)
+      fail($sformatf("STATUS reads 0x%08h after the core reset before the short pulses", data));
+
+    apply_events(1'b1);
+    start_traffic(symbol_count, 1'b0);
+    wait_outputs(100);
+    cut_symbol(1'b1);
+  endtask
+
   task automatic test_readback();
     logic [45:0] tap;
     logic [31:0] data;
@@ -1962,9 +2297,11 @@ module amberjack_meq_tb;
   endtask
 
   initial begin
-    int seed;
+    int    seed;
+    string start_mode;
 
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("start=%s", start_mode));
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
@@ -1973,9 +2310,24 @@ module amberjack_meq_tb;
     op_state = 32'h2545_F491 ^ (32'(seed) * 32'h27D4_EB2F);
     if (op_state == 0)
       op_state = 1;
-    $display("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);
+    $display("test %s seed %0d clk period %0.4f ns%s", test_name, seed, period_ns,
+             start_mode == "" ? "" : {" start ", start_mode});
+
+    // valid ports checked through power-up
+    if (start_mode == "clockless") begin
+      clockless_power_up();
+    end else begin
+      if (start_mode != "")
+        fail($sformatf("no start named %s", start_mode));
+      reset_checks = 1'b1;
+      core_quiet = 1'b1;
+      axi_quiet = 1'b1;
+      power_up(test_name == "idle_reset");
+    end
+    reset_checks = 1'b0;
+    core_quiet = 1'b0;
+    axi_quiet = 1'b0;
 
-    power_up(test_name == "idle_reset");
     case (test_name)
       "workload":    test_workload();
       "gaps": begin
@@ -1988,9 +2340,18 @@ module amberjack_meq_tb;
       "sweep":       run_frozen_case("sweep");
       "stress":      run_frozen_case("stress");
       "valid":       test_valid();
-      "core_reset":  test_core_reset();
-      "axi_reset":   test_axi_reset();
-      "idle_reset":  test_idle_reset();
+      "core_reset": begin
+        test_core_reset();
+        test_symbol_reset();
+      end
+      "axi_reset": begin
+        test_axi_reset();
+        test_response_reset();
+      end
+      "idle_reset": begin
+        test_idle_reset();
+        test_short_reset();
+      end
       "readback":    test_readback();
       default:       fail($sformatf("no test named %s", test_name));
     endcase
