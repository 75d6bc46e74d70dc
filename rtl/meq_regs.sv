module meq_regs #(
  parameter int TAPS = 10
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        aclk,
  input  logic        areset,
  // tied low where the register file is simulated alone
  input  logic        test_enable = 1'b0,
  // early resets of the clk and aclk domains
  input  logic        reset_ahead = 1'b0,
  input  logic        areset_ahead = 1'b0,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        ready,
  input  logic        running,
  input  logic        bank,
  output logic        freeze,
  output logic [4:0]  step,
  output logic [4:0]  kp,
  output logic [4:0]  ki,
  output logic        save_pending,
  output logic        restore_pending,
  input  logic        save_taken,
  input  logic        restore_taken,
  output logic        tap_request,
  output logic [3:0]  tap_fir,
  output logic [3:0]  tap_lane,
  input  logic        tap_done,
  input  logic [3:0]  tap_done_fir,
  input  logic [3:0]  tap_done_lane,
  input  logic [45:0] tap_done_data,
  input  logic        symbol_pulse,
  input  logic        missed_pulse,
  input  logic        overrun_pulse
);

  // register index, address bits [7:2]
  localparam int ID         = 0;
  localparam int CONTROL    = 1;
  localparam int STEP       = 2;
  localparam int LOOP       = 3;
  localparam int COMMAND    = 4;
  localparam int STATUS     = 5;
  localparam int SYMBOLS    = 6;
  localparam int EVENTS     = 7;
  localparam int TAP_SELECT = 8;
  localparam int TAP_I      = 9;
  localparam int TAP_Q      = 10;
  localparam int REGISTERS  = 11;

  // aclk to clk, held while request is high
  logic                 request;
  logic                 request_write;
  logic [REGISTERS-1:0] request_select;
  logic [31:0]          request_data;
  logic [3:0]           request_strobe;

  // clk to aclk, held while done is high
  logic                 port_open;
  logic                 done;
  logic                 done_error;
  logic [31:0]          done_data;

  // AXI engine

  logic write_ready;
  logic read_ready;
  logic response_error;
  logic write_offered;
  logic response_free;
  logic accept;
  logic finish;

  function automatic logic [REGISTERS-1:0] decode(input logic [5:0] address);
    for (int i = 0; i < REGISTERS; i++)
      decode[i] = address == 6'(i);
  endfunction

  assign write_offered = s_axi_awvalid && s_axi_wvalid;
  assign response_free = (!s_axi_bvalid || s_axi_bready) && (!s_axi_rvalid || s_axi_rready);

  // The register file acts between the edge that raises READY and the handshake. No READY rises
  // while an early reset or the synchronized core reset is high: the early resets lead the
  // synchronized ones by two edges, and the core reset itself covers the edge at which the
  // register file takes it, where port_open is still set. A READY raised with all three low
  // meets no reset, and every access taken is applied and answered. A new request waits for
  // done to fall, so that the answer to a request dropped by an AXI reset is never taken for the
  // answer to the next one.
  assign accept = port_open && !reset && !reset_ahead && !areset_ahead && !done && !request && response_free &&
                  (write_offered || s_axi_arvalid);

  assign finish = request && done;

  always_ff @(posedge aclk)
    if (areset) begin
      write_ready  <= 1'b0;
      read_ready   <= 1'b0;
      request      <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_ready <= accept && write_offered;
      read_ready  <= accept && !write_offered;

      if (s_axi_bready)
        s_axi_bvalid <= 1'b0;
      if (s_axi_rready)
        s_axi_rvalid <= 1'b0;

      if (accept)
        request <= 1'b1;
      else if (finish) begin
        request <= 1'b0;
        if (request_write)
          s_axi_bvalid <= 1'b1;
        else
          s_axi_rvalid <= 1'b1;
      end
    end

  always_ff @(posedge aclk) begin
    if (accept) begin
      request_write  <= write_offered;
      request_select <= decode(write_offered ? s_axi_awaddr[7:2] : s_axi_araddr[7:2]);
      request_data   <= s_axi_wdata;
      request_strobe <= s_axi_wstrb;
    end
  end

  // read data
  logic read_data_clk;

  meq_icg u_read_data_gate (
    .clk        (aclk),
    .enable     (finish & ~request_write),
    .test_enable(test_enable),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk)
    s_axi_rdata <= done_data;

  always_ff @(posedge aclk)
    if (areset)
      response_error <= 1'b0;
    else if (finish)
      response_error <= done_error;

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp   = {response_error, 1'b0};
  assign s_axi_rresp   = {response_error, 1'b0};

  // register file

  logic        act;
  logic        write_access;
  logic [31:0] register_value [REGISTERS];
  logic [31:0] read_value;
  logic [3:0]  written_lane;
  logic        lane_error;

  logic        tap_valid;
  logic [22:0] tap_i;
  logic [22:0] tap_q;
  logic [31:0] symbols;
  logic [15:0] missed;
  logic [15:0] overrun;

  assign act          = request && !done;
  assign write_access = act && request_write;

  assign register_value[ID]         = {16'h4D45, 8'h01, 8'(TAPS)};
  assign register_value[CONTROL]    = {31'h0, freeze};
  assign register_value[STEP]       = {27'h0, step};
  assign register_value[LOOP]       = {19'h0, ki, 3'h0, kp};
  assign register_value[COMMAND]    = {30'h0, restore_pending, save_pending};
  assign register_value[STATUS]     = {27'h0, tap_request, tap_valid, bank, running, ready};
  assign register_value[SYMBOLS]    = symbols;
  assign register_value[EVENTS]     = {overrun, missed};
  assign register_value[TAP_SELECT] = {20'h0, tap_lane, 4'h0, tap_fir};
  assign register_value[TAP_I]      = {{9{tap_i[22]}}, tap_i};
  assign register_value[TAP_Q]      = {{9{tap_q[22]}}, tap_q};

  always_comb begin
    read_value = 32'h0;
    for (int i = 0; i < REGISTERS; i++)
      if (request_select[i])
        read_value |= register_value[i];
  end

  assign written_lane = request_strobe[1] ? request_data[11:8] : tap_lane;
  assign lane_error   = request_write && request_select[TAP_SELECT] && 5'(written_lane) >= 5'(TAPS);

  // handshake
  always_ff @(posedge clk)
    if (reset) begin
      port_open <= 1'b0;
      done      <= 1'b0;
    end else begin
      port_open <= ready;
      if (act)
        done <= 1'b1;
      else if (!request)
        done <= 1'b0;
    end

  // answer to the access
  logic done_data_clk;

  meq_icg u_done_data_gate (
    .clk        (clk),
    .enable     (act),
    .test_enable(test_enable),
    .gated_clk  (done_data_clk)
  );

  always_ff @(posedge done_data_clk) begin
    done_error <= !(|request_select) || lane_error;
    done_data  <= read_value;
  end

  // settings
  always_ff @(posedge clk)
    if (reset) begin
      freeze <= 1'b0;
      step   <= 5'd12;
      kp     <= 5'd4;
      ki     <= 5'd11;
    end else if (write_access) begin
      if (request_select[CONTROL] && request_strobe[0])
        freeze <= request_data[0];
      if (request_select[STEP] && request_strobe[0])
        step <= request_data[4:0];
      if (request_select[LOOP] && request_strobe[0])
        kp <= request_data[4:0];
      if (request_select[LOOP] && request_strobe[1])
        ki <= request_data[12:8];
    end

  // save and restore
  logic command_write;

  assign command_write = write_access && request_select[COMMAND] && request_strobe[0];

  always_ff @(posedge clk)
    if (reset) begin
      save_pending    <= 1'b0;
      restore_pending <= 1'b0;
    end else begin
      save_pending    <= (save_pending && !save_taken) || (command_write && request_data[0]);
      restore_pending <= (restore_pending && !restore_taken) || (command_write && request_data[1]);
    end

  // tap readback
  logic start_readback;
  logic capture;

  assign start_readback = write_access && request_select[TAP_SELECT] && !lane_error;
  assign capture        = tap_done && tap_request && tap_done_fir == tap_fir && tap_done_lane == tap_lane;

  always_ff @(posedge clk)
    if (reset) begin
      tap_request <= 1'b0;
      tap_valid   <= 1'b0;
      tap_fir     <= 4'h0;
      tap_lane    <= 4'h0;
    end else if (start_readback) begin
      tap_request <= 1'b1;
      tap_valid   <= 1'b0;
      tap_lane    <= written_lane;
      if (request_strobe[0])
        tap_fir <= request_data[3:0];
    end else if (capture) begin
      tap_request <= 1'b0;
      tap_valid   <= 1'b1;
    end

  // captured tap, loaded by a capture that no new readback overrides
  logic tap_data_clk;

  meq_icg u_tap_data_gate (
    .clk        (clk),
    .enable     ((capture & ~start_readback) | reset),
    .test_enable(test_enable),
    .gated_clk  (tap_data_clk)
  );

  always_ff @(posedge tap_data_clk)
    if (reset) begin
      tap_i <= 23'h0;
      tap_q <= 23'h0;
    end else begin
      tap_i <= tap_done_data[22:0];
      tap_q <= tap_done_data[45:23];
    end

  // counters
  logic symbols_clk;

  meq_icg u_symbols_gate (
    .clk        (clk),
    .enable     (symbol_pulse | reset),
    .test_enable(test_enable),
    .gated_clk  (symbols_clk)
  );

  always_ff @(posedge symbols_clk)
    if (reset)
      symbols <= 32'h0;
    else
      symbols <= symbols + 32'h1;

  // A write clears the bytes it enables, and an event in the same cycle is
  // counted from the cleared value. The clear selects among results prepared
  // from the counter alone, which keeps the path from aclk short.
  function automatic logic [15:0] count(input logic [15:0] value, input logic [1:0] clear, input logic event_pulse);
    logic [15:0] next;
    next = value + 16'h1;
    case (clear)
      2'b00:   count = (event_pulse && value != 16'hFFFF) ? next : value;
      2'b01:   count = {value[15:8], 7'h0, event_pulse};
      2'b10:   count = event_pulse ? {7'h0, &value[7:0], next[7:0]} : {8'h0, value[7:0]};
      default: count = {15'h0, event_pulse};
    endcase
  endfunction

  logic [3:0] events_clear;
  logic       events_clk;

  assign events_clear = (write_access && request_select[EVENTS]) ? request_strobe : 4'h0;

  // Both counters share the gate. One that has neither an event nor a clear keeps its value.
  meq_icg u_events_gate (
    .clk        (clk),
    .enable     (missed_pulse | overrun_pulse | (|events_clear) | reset),
    .test_enable(test_enable),
    .gated_clk  (events_clk)
  );

  always_ff @(posedge events_clk)
    if (reset) begin
      missed  <= 16'h0;
      overrun <= 16'h0;
    end else begin
      missed  <= count(missed, events_clear[1:0], missed_pulse);
      overrun <= count(overrun, events_clear[3:2], overrun_pulse);
    end

endmodule
