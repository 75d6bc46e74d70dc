module meq_lane #(
  parameter int TAPS = 10,
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               en,
  input  logic               test_enable,
  input  logic               running_next,
  input  logic               init_next,
  input  logic [4:0]         init_address_next,
  input  logic               read_half_next,
  input  logic               write_half_next,
  input  logic               request_valid,
  input  logic [3:0]         request_fir,
  input  logic [3:0]         request_lane,
  input  logic [4:0]         step,
  input  logic               freeze,
  input  logic [3:0][19:0]   samples,
  input  logic [3:0][11:0]   error_i,
  input  logic [3:0][11:0]   error_q,
  output logic signed [22:0] product_i,
  output logic signed [22:0] product_q,
  output logic               tap_done,
  output logic [3:0]         tap_done_fir,
  output logic [45:0]        tap_done_data
);

  localparam int AGE = LANE / 2;
  localparam int CENTER = 2 * (TAPS / 4) + 1;

  function automatic logic signed [22:0] round_step(logic signed [22:0] value, logic [4:0] shift);
    logic signed [23:0] scaled;
    scaled = signed'({value, 1'b0}) >>> shift;
    return 23'((scaled + 24'sd1) >>> 1);
  endfunction

  function automatic logic signed [22:0] saturate23(logic signed [23:0] value);
    if (value[23] != value[22])
      return {value[23], {22{~value[23]}}};
    return value[22:0];
  endfunction

  // scheduler copies, on the free clock like their originals
  logic       running;
  logic       initializing;

  always_ff @(posedge clk) begin
    running <= running_next;
    initializing <= init_next;
  end

  // init address copy
  // Outside init and reset it already holds its next value, zero, and it is read only during init.
  logic       init_address_clk;
  logic [4:0] init_address;

  meq_icg u_init_address_gate (
    .clk        (clk),
    .enable     (init_next | initializing | reset),
    .test_enable(test_enable),
    .gated_clk  (init_address_clk)
  );

  always_ff @(posedge init_address_clk)
    init_address <= init_address_next;

  // clock gates
  logic control_clk;
  logic setting_clk;
  logic update_clk;
  logic tap_clk;
  logic multiply_clk;
  logic capture_clk;
  logic copy_point;
  logic capture_now;
  logic [3:0] fir_load;
  logic [3:0] update_load;
  logic [3:0] error_load;
  logic [3:0] fir_clk;
  logic [3:0] update_sample_clk;
  logic [3:0] error_clk;
  logic [3:0] phase;

  assign copy_point = !running || phase == 4'd15;

  meq_icg u_control_gate (
    .clk        (clk),
    .enable     (en | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (control_clk)
  );

  meq_icg u_setting_gate (
    .clk        (clk),
    .enable     ((en & copy_point) | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (setting_clk)
  );

  meq_icg u_update_gate (
    .clk        (clk),
    .enable     ((en & running) | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (update_clk)
  );

  meq_icg u_tap_gate (
    .clk        (clk),
    .enable     ((en & running) | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (tap_clk)
  );

  meq_icg u_multiply_gate (
    .clk        (clk),
    .enable     ((en & running) | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (multiply_clk)
  );

  meq_icg u_capture_gate (
    .clk        (clk),
    .enable     ((en & capture_now) | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (capture_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_gate
    meq_icg u_fir_gate (
      .clk        (clk),
      .enable     ((en & fir_load[j]) | reset | initializing),
      .test_enable(test_enable),
      .gated_clk  (fir_clk[j])
    );

    meq_icg u_update_sample_gate (
      .clk        (clk),
      .enable     ((en & update_load[j]) | reset | initializing),
      .test_enable(test_enable),
      .gated_clk  (update_sample_clk[j])
    );

    meq_icg u_error_gate (
      .clk        (clk),
      .enable     ((en & error_load[j]) | reset | initializing),
      .test_enable(test_enable),
      .gated_clk  (error_clk[j])
    );
  end

  // phase and decodes
  logic [3:0] phase_next;
  logic [3:0] update_phase;
  logic [1:0] multiply_group;
  logic [3:0] update_stream;
  logic [3:0] update_error;
  logic [3:0] multiply_stream;

  assign phase_next = (reset || !running) ? 4'd0 : phase + 4'd1;
  assign update_phase = phase_next + 4'd2;
  assign multiply_group = 2'((phase_next - 4'd2) >> 2);

  always_ff @(posedge control_clk) begin
    phase <= phase_next;
    update_stream <= 4'b0001 << update_phase[3:2];
    update_error <= 4'b0001 << update_phase[1:0];
    multiply_stream <= 4'b0001 << multiply_group;
  end

  for (genvar j = 0; j < 4; j++) begin : g_decode
    always_ff @(posedge control_clk) begin
      fir_load[j] <= phase_next == 4'(4 * j - 2 - AGE);
      update_load[j] <= phase_next == 4'(4 * j - 4 - AGE);
      error_load[j] <= phase_next == 4'(12 + j);
    end
  end

  // tap pipeline control
  logic       read_half;
  logic       write_half;
  logic       adapt_valid;
  logic       adapt_half;
  logic [3:0] adapt_phase;
  logic       write_valid;
  logic       write_back_half;
  logic [3:0] write_phase;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      adapt_valid <= 1'b0;
      write_valid <= 1'b0;
      capture_now <= 1'b0;
      tap_done <= 1'b0;
    end else begin
      adapt_valid <= running;
      write_valid <= adapt_valid;
      capture_now <= running && request_valid && request_lane == 4'(LANE) && phase == request_fir;
      tap_done <= capture_now;
    end
    read_half <= read_half_next;
    write_half <= write_half_next;
    adapt_half <= write_half;
    adapt_phase <= phase;
    write_back_half <= adapt_half;
    write_phase <= adapt_phase;
  end

  // settings in force
  // FREEZE is forced until the first frame starts, so that the priming frame
  // writes back exactly the taps it reads whatever the update stages hold.
  logic [4:0] step_copy;
  logic       freeze_copy;

  always_ff @(posedge setting_clk) begin
    step_copy <= step;
    freeze_copy <= freeze || !running;
  end

  // samples
  logic [3:0][19:0] fir_sample;
  logic [3:0][19:0] update_sample;
  logic [3:0][23:0] error;

  for (genvar j = 0; j < 4; j++) begin : g_sample
    logic [19:0] fir_word;
    logic [19:0] update_word;
    logic [23:0] error_word;

    always_ff @(posedge fir_clk[j])
      fir_word <= samples[j];

    always_ff @(posedge update_sample_clk[j])
      update_word <= samples[j];

    always_ff @(posedge error_clk[j]) begin
      if (reset || initializing)
        error_word <= '0;
      else
        error_word <= {error_q[j], error_i[j]};
    end

    assign fir_sample[j] = fir_word;
    assign update_sample[j] = update_word;
    assign error[j] = error_word;
  end

  // u1 products
  logic [23:0] update_error_word;
  logic [19:0] update_sample_word;
  logic signed [11:0] u_error_i;
  logic signed [11:0] u_error_q;
  logic signed [9:0] u_sample_i;
  logic signed [9:0] u_sample_q;

  always_comb begin
    update_error_word = '0;
    update_sample_word = '0;
    for (int n = 0; n < 4; n++) begin
      update_error_word = update_error_word | (error[n] & {24{update_error[n]}});
      update_sample_word = update_sample_word | (update_sample[n] & {20{update_stream[n]}});
    end
  end

  assign u_error_i = update_error_word[11:0];
  assign u_error_q = update_error_word[23:12];
  assign u_sample_i = update_sample_word[9:0];
  assign u_sample_q = update_sample_word[19:10];

  logic signed [21:0] u_ii;
  logic signed [21:0] u_qq;
  logic signed [21:0] u_qi;
  logic signed [21:0] u_iq;
  logic signed [22:0] u_sum_i;
  logic signed [22:0] u_sum_q;
  logic signed [22:0] u_i;
  logic signed [22:0] u_q;

  always_ff @(posedge update_clk) begin
    u_ii <= u_error_i * u_sample_i;
    u_qq <= u_error_q * u_sample_q;
    u_qi <= u_error_q * u_sample_i;
    u_iq <= u_error_i * u_sample_q;
  end

  // u2 sums
  always_ff @(posedge update_clk) begin
    u_sum_i <= u_ii + u_qq;
    u_sum_q <= u_qi - u_iq;
  end

  // u3 step and freeze
  always_ff @(posedge update_clk) begin
    if (freeze_copy) begin
      u_i <= '0;
      u_q <= '0;
    end else begin
      u_i <= round_step(u_sum_i, step_copy);
      u_q <= round_step(u_sum_q, step_copy);
    end
  end

  // adapted tap
  logic [45:0] read_data;
  logic signed [22:0] old_i;
  logic signed [22:0] old_q;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [22:0] new_i;
  logic signed [22:0] new_q;
  logic signed [22:0] tap_i;
  logic signed [22:0] tap_q;

  assign old_i = read_data[22:0];
  assign old_q = read_data[45:23];
  assign sum_i = old_i + u_i;
  assign sum_q = old_q + u_q;
  assign new_i = saturate23(sum_i);
  assign new_q = saturate23(sum_q);

  always_ff @(posedge tap_clk) begin
    tap_i <= new_i;
    tap_q <= new_q;
  end

  // readback capture
  logic [3:0]  capture_fir;
  logic [45:0] capture_data;

  always_ff @(posedge capture_clk) begin
    capture_fir <= adapt_phase;
    capture_data <= {new_q, new_i};
  end

  assign tap_done_fir = capture_fir & {4{tap_done}};
  assign tap_done_data = capture_data & {46{tap_done}};

  // tap memory
  logic        write_enable;
  logic [4:0]  write_address;
  logic [45:0] write_data;
  logic [45:0] identity;

  assign identity = (LANE == CENTER && init_address[3:2] == init_address[1:0]) ? 46'h200000 : 46'd0;
  assign write_enable = write_valid | initializing;
  assign write_address = initializing ? init_address : {write_back_half, write_phase};
  assign write_data = initializing ? identity : {tap_q, tap_i};

  meq_sram_tp u_taps (
    .clk          (clk),
    .clock_enable ((en & running) | reset | initializing),
    .test_enable  (test_enable),
    .read         (running),
    .read_address ({read_half, phase}),
    .write        (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // m1 products
  logic [19:0] multiply_sample_word;
  logic signed [11:0] coefficient_i;
  logic signed [11:0] coefficient_q;
  logic signed [9:0] m_sample_i;
  logic signed [9:0] m_sample_q;

  always_comb begin
    multiply_sample_word = '0;
    for (int n = 0; n < 4; n++)
      multiply_sample_word = multiply_sample_word | (fir_sample[n] & {20{multiply_stream[n]}});
  end

  assign coefficient_i = tap_i[22:11];
  assign coefficient_q = tap_q[22:11];
  assign m_sample_i = multiply_sample_word[9:0];
  assign m_sample_q = multiply_sample_word[19:10];

  logic signed [21:0] m_ii;
  logic signed [21:0] m_qq;
  logic signed [21:0] m_iq;
  logic signed [21:0] m_qi;

  always_ff @(posedge multiply_clk) begin
    m_ii <= coefficient_i * m_sample_i;
    m_qq <= coefficient_q * m_sample_q;
    m_iq <= coefficient_i * m_sample_q;
    m_qi <= coefficient_q * m_sample_i;
  end

  // m2 lane product
  always_ff @(posedge multiply_clk) begin
    product_i <= m_ii - m_qq;
    product_q <= m_iq + m_qi;
  end

  // use windows
  for (genvar j = 0; j < 4; j++) begin : g_check
    always_ff @(posedge clk) begin
      if (!reset && en && running) begin
        a_fir_window: assert (!(fir_load[j] && multiply_stream[j]));
        a_update_window: assert (!(update_load[j] && update_stream[j]));
        a_error_phase: assert (!error_load[j] || phase == 4'(12 + j));
      end
    end
  end

endmodule
