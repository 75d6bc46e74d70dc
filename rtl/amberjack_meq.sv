module amberjack_meq #(
  parameter int TAPS = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         smp_valid,
  input  logic [159:0] smp_data,
  input  logic         smp_en,
  output logic         sym_valid,
  output logic [135:0] sym_data,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic reset;
  logic axi_reset;
  logic core_reset_ahead;
  logic axi_reset_ahead;
  logic core_out_of_reset;
  logic axi_out_of_reset;

  meq_sync u_core_sync (
    .clk          (clk),
    .reset_n_async(rst_n),
    .reset        (reset),
    .reset_ahead  (core_reset_ahead),
    .out_of_reset (core_out_of_reset)
  );

  meq_sync u_axi_sync (
    .clk          (aclk),
    .reset_n_async(aresetn),
    .reset        (axi_reset),
    .reset_ahead  (axi_reset_ahead),
    .out_of_reset (axi_out_of_reset)
  );

  // output valids and the AXI port's readies
  // Only the port copies are held low in reset. The register file and the AXI engine read the
  // internal signals, so no register's next state depends on the gate.
  logic symbol_valid;
  logic write_response_valid;
  logic read_response_valid;
  logic write_address_ready;
  logic write_data_ready;
  logic read_address_ready;

  assign sym_valid    = symbol_valid & core_out_of_reset;
  assign s_axi_bvalid = write_response_valid & axi_out_of_reset;
  assign s_axi_rvalid = read_response_valid & axi_out_of_reset;

  // no transfer is taken while aresetn is low
  assign s_axi_awready = write_address_ready & axi_out_of_reset;
  assign s_axi_wready  = write_data_ready & axi_out_of_reset;
  assign s_axi_arready = read_address_ready & axi_out_of_reset;

  // register file outputs
  logic       freeze;
  logic [4:0] step;
  logic [4:0] kp_setting;
  logic [4:0] ki_setting;
  logic       save_pending;
  logic       restore_pending;
  logic       tap_request;
  logic [3:0] tap_fir;
  logic [3:0] tap_lane;

  // enable copies
  logic [TAPS-1:0] lane_en;
  logic            sched_en;
  logic            sum_en;
  logic [3:0]      pll_en;
  logic            output_en;

  // scheduler outputs
  logic        ready;
  logic        running;
  logic        bank;
  logic        initializing;
  logic [4:0]  init_address;
  logic        running_next;
  logic        init_next;
  logic [4:0]  init_address_next;
  logic        read_half_next;
  logic        write_half_next;
  logic        request_valid;
  logic [3:0]  request_fir;
  logic [3:0]  request_lane;
  logic        take;
  logic [3:0]  sample_access;
  logic [3:0]  sample_write;
  logic [3:0][4:0] sample_address;
  logic [3:0]  bus_load;
  logic [3:0]  bus_newest;
  logic        sum_first;
  logic [3:0]  acc_valid;
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic        output_load;
  logic        save_taken;
  logic        restore_taken;
  logic        tap_done;
  logic [3:0]  tap_done_fir;
  logic [3:0]  tap_done_lane;
  logic [45:0] tap_done_data;

  // datapath
  logic         valid;
  logic [159:0] bus;
  logic         missed_pulse;
  logic         overrun_pulse;
  logic [TAPS-1:0][22:0] product_i;
  logic [TAPS-1:0][22:0] product_q;
  logic [TAPS-1:0]       lane_tap_done;
  logic [TAPS-1:0][3:0]  lane_tap_fir;
  logic [TAPS-1:0][45:0] lane_tap_data;
  logic signed [25:0] acc_i;
  logic signed [25:0] acc_q;
  logic [3:0][11:0] z_i;
  logic [3:0][11:0] z_q;
  logic [3:0][4:0]  d_i;
  logic [3:0][4:0]  d_q;
  logic [3:0][11:0] eb_i;
  logic [3:0][11:0] eb_q;

  meq_input #(
    .TAPS(TAPS)
  ) u_input (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_en        (smp_en),
    .ready         (ready),
    .running       (running),
    .initializing  (initializing),
    .init_address  (init_address),
    .take          (take),
    .sample_access (sample_access),
    .sample_write  (sample_write),
    .sample_address(sample_address),
    .bus_load      (bus_load),
    .bus_newest    (bus_newest),
    .lane_en       (lane_en),
    .sched_en      (sched_en),
    .sum_en        (sum_en),
    .pll_en        (pll_en),
    .output_en     (output_en),
    .valid         (valid),
    .bus           (bus),
    .missed_pulse  (missed_pulse),
    .overrun_pulse (overrun_pulse)
  );

  meq_sched #(
    .TAPS(TAPS)
  ) u_sched (
    .clk              (clk),
    .reset            (reset),
    .en               (sched_en),
    .test_enable      (scan_en),
    .valid            (valid),
    .kp_setting       (kp_setting),
    .ki_setting       (ki_setting),
    .save_pending     (save_pending),
    .restore_pending  (restore_pending),
    .tap_request      (tap_request),
    .tap_fir          (tap_fir),
    .tap_lane         (tap_lane),
    .lane_tap_done    (lane_tap_done),
    .lane_tap_fir     (lane_tap_fir),
    .lane_tap_data    (lane_tap_data),
    .ready            (ready),
    .running          (running),
    .bank             (bank),
    .initializing     (initializing),
    .init_address     (init_address),
    .running_next     (running_next),
    .init_next        (init_next),
    .init_address_next(init_address_next),
    .read_half_next   (read_half_next),
    .write_half_next  (write_half_next),
    .request_valid    (request_valid),
    .request_fir      (request_fir),
    .request_lane     (request_lane),
    .take             (take),
    .sample_access    (sample_access),
    .sample_write     (sample_write),
    .sample_address   (sample_address),
    .bus_load         (bus_load),
    .bus_newest       (bus_newest),
    .sum_first        (sum_first),
    .acc_valid        (acc_valid),
    .kp               (kp),
    .ki               (ki),
    .output_load      (output_load),
    .save_taken       (save_taken),
    .restore_taken    (restore_taken),
    .tap_done         (tap_done),
    .tap_done_fir     (tap_done_fir),
    .tap_done_lane    (tap_done_lane),
    .tap_done_data    (tap_done_data)
  );

  // even lanes take the late sample of each pair, odd lanes the early one
  for (genvar k = 0; k < TAPS; k++) begin : g_lane
    logic [3:0][19:0] samples;

    for (genvar j = 0; j < 4; j++) begin : g_stream
      assign samples[j] = bus[40 * j + 20 * (1 - k % 2) +: 20];
    end

    meq_lane #(
      .TAPS(TAPS),
      .LANE(k)
    ) u_lane (
      .clk              (clk),
      .reset            (reset),
      .en               (lane_en[k]),
      .test_enable      (scan_en),
      .running_next     (running_next),
      .init_next        (init_next),
      .init_address_next(init_address_next),
      .read_half_next   (read_half_next),
      .write_half_next  (write_half_next),
      .request_valid    (request_valid),
      .request_fir      (request_fir),
      .request_lane     (request_lane),
      .step             (step),
      .freeze           (freeze),
      .samples          (samples),
      .error_i          (eb_i),
      .error_q          (eb_q),
      .product_i        (product_i[k]),
      .product_q        (product_q[k]),
      .tap_done         (lane_tap_done[k]),
      .tap_done_fir     (lane_tap_fir[k]),
      .tap_done_data    (lane_tap_data[k])
    );
  end

  meq_sum #(
    .TAPS(TAPS)
  ) u_sum (
    .clk         (clk),
    .reset       (reset),
    .initializing(initializing),
    .en          (sum_en),
    .test_enable (scan_en),
    .first       (sum_first),
    .product_i   (product_i),
    .product_q   (product_q),
    .acc_i       (acc_i),
    .acc_q       (acc_q)
  );

  for (genvar i = 0; i < 4; i++) begin : g_pll
    meq_pll u_pll (
      .clk        (clk),
      .reset      (reset),
      .init       (initializing),
      .en         (pll_en[i]),
      .test_enable(scan_en),
      .acc_valid  (acc_valid[i]),
      .acc_i      (acc_i),
      .acc_q      (acc_q),
      .kp         (kp),
      .ki         (ki),
      .z_i        (z_i[i]),
      .z_q        (z_q[i]),
      .d_i        (d_i[i]),
      .d_q        (d_q[i]),
      .eb_i       (eb_i[i]),
      .eb_q       (eb_q[i])
    );
  end

  meq_output u_output (
    .clk         (clk),
    .reset       (reset),
    .initializing(initializing),
    .en          (output_en),
    .test_enable (scan_en),
    .load        (output_load),
    .z_i         (z_i),
    .z_q         (z_q),
    .d_i         (d_i),
    .d_q         (d_q),
    .sym_valid   (symbol_valid),
    .sym_data    (sym_data)
  );

  meq_regs #(
    .TAPS(TAPS)
  ) u_regs (
    .clk            (clk),
    .reset          (reset),
    .aclk           (aclk),
    .areset         (axi_reset),
    .test_enable    (scan_en),
    .reset_ahead    (core_reset_ahead),
    .areset_ahead   (axi_reset_ahead),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (write_address_ready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (write_data_ready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (write_response_valid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (read_address_ready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (read_response_valid),
    .s_axi_rready   (s_axi_rready),
    .ready          (ready),
    .running        (running),
    .bank           (bank),
    .freeze         (freeze),
    .step           (step),
    .kp             (kp_setting),
    .ki             (ki_setting),
    .save_pending   (save_pending),
    .restore_pending(restore_pending),
    .save_taken     (save_taken),
    .restore_taken  (restore_taken),
    .tap_request    (tap_request),
    .tap_fir        (tap_fir),
    .tap_lane       (tap_lane),
    .tap_done       (tap_done),
    .tap_done_fir   (tap_done_fir),
    .tap_done_lane  (tap_done_lane),
    .tap_done_data  (tap_done_data),
    .symbol_pulse   (symbol_valid),
    .missed_pulse   (missed_pulse),
    .overrun_pulse  (overrun_pulse)
  );

endmodule
