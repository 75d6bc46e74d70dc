module meq_input #(
  parameter int TAPS = 10
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 smp_valid,
  input  logic [159:0]         smp_data,
  input  logic                 smp_en,
  input  logic                 ready,
  input  logic                 running,
  input  logic                 initializing,
  input  logic [4:0]           init_address,
  input  logic                 take,
  input  logic [3:0]           sample_access,
  input  logic [3:0]           sample_write,
  input  logic [3:0][4:0]      sample_address,
  input  logic [3:0]           bus_load,
  input  logic [3:0]           bus_newest,
  output logic [TAPS-1:0]      lane_en,
  output logic                 sched_en,
  output logic                 sum_en,
  output logic [3:0]           pll_en,
  output logic                 output_en,
  output logic                 valid,
  output logic [159:0]         bus,
  output logic                 missed_pulse,
  output logic                 overrun_pulse
);

  // port registers and enable copies
  logic         en;
  logic         data_clk;
  logic [159:0] data;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= 1'b0;
    else
      valid <= smp_valid;
    en <= smp_en;
    lane_en <= {TAPS{smp_en}};
    sched_en <= smp_en;
    sum_en <= smp_en;
    pll_en <= {4{smp_en}};
    output_en <= smp_en;
  end

  // pair register, read only behind the registered valid
  // smp_valid drives this enable straight from the port, which its 300 ps input budget allows
  meq_icg u_data_gate (
    .clk        (clk),
    .enable     (smp_valid),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk)
    data <= smp_data;

  // holding register
  logic         load;
  logic         take_now;
  logic         full;
  logic         holding_clk;
  logic [159:0] holding;

  assign load = valid & ready;
  assign take_now = en & take;

  meq_icg u_holding_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_enable),
    .gated_clk  (holding_clk)
  );

  always_ff @(posedge holding_clk)
    holding <= data;

  always_ff @(posedge clk) begin
    if (reset)
      full <= 1'b0;
    else
      full <= load || (full && !take_now);
  end

  assign missed_pulse = take_now & ~full;
  assign overrun_pulse = load & full & ~take_now;

  // newest pair
  logic         newest_clk;
  logic [159:0] newest;

  meq_icg u_newest_gate (
    .clk        (clk),
    .enable     ((en & take) | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    if (reset || initializing)
      newest <= '0;
    else
      newest <= holding;
  end

  // sample memories and bus
  for (genvar j = 0; j < 4; j++) begin : g_stream
    logic        bus_clk;
    logic [39:0] read_pair;
    logic [5:0]  read_spare_unused;
    logic [39:0] bus_pair;

    meq_sram_sp u_samples (
      .clk         (clk),
      .clock_enable((en & running) | reset | initializing),
      .test_enable (test_enable),
      .access      (sample_access[j] | initializing),
      .write       (sample_write[j] | initializing),
      .address     (initializing ? init_address : sample_address[j]),
      .write_data  ({6'd0, newest[40 * j +: 40]}),
      .read_data   ({read_spare_unused, read_pair})
    );

    meq_icg u_bus_gate (
      .clk        (clk),
      .enable     ((en & bus_load[j]) | reset | initializing),
      .test_enable(test_enable),
      .gated_clk  (bus_clk)
    );

    always_ff @(posedge bus_clk)
      bus_pair <= bus_newest[j] ? newest[40 * j +: 40] : read_pair;

    assign bus[40 * j +: 40] = bus_pair;
  end

endmodule
