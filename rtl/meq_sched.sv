module meq_sched #(
  parameter int TAPS = 10
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  en,
  input  logic                  test_enable,
  input  logic                  valid,
  input  logic [4:0]            kp_setting,
  input  logic [4:0]            ki_setting,
  input  logic                  save_pending,
  input  logic                  restore_pending,
  input  logic                  tap_request,
  input  logic [3:0]            tap_fir,
  input  logic [3:0]            tap_lane,
  input  logic [TAPS-1:0]       lane_tap_done,
  input  logic [TAPS-1:0][3:0]  lane_tap_fir,
  input  logic [TAPS-1:0][45:0] lane_tap_data,
  output logic                  ready,
  output logic                  running,
  output logic                  bank,
  output logic                  initializing,
  output logic [4:0]            init_address,
  output logic                  running_next,
  output logic                  init_next,
  output logic [4:0]            init_address_next,
  output logic                  read_half_next,
  output logic                  write_half_next,
  output logic                  request_valid,
  output logic [3:0]            request_fir,
  output logic [3:0]            request_lane,
  output logic                  take,
  output logic [3:0]            sample_access,
  output logic [3:0]            sample_write,
  output logic [3:0][4:0]       sample_address,
  output logic [3:0]            bus_load,
  output logic [3:0]            bus_newest,
  output logic                  sum_first,
  output logic [3:0]            acc_valid,
  output logic [4:0]            kp,
  output logic [4:0]            ki,
  output logic                  output_load,
  output logic                  save_taken,
  output logic                  restore_taken,
  output logic                  tap_done,
  output logic [3:0]            tap_done_fir,
  output logic [3:0]            tap_done_lane,
  output logic [45:0]           tap_done_data
);

  localparam int AGES = (TAPS - 1) / 2 + 3;

  // init and start
  // These run on the free clock, because init must not wait for the enable and
  // the first valid counts whatever the enable does.
  logic ready_next;

  assign init_next = !reset && !ready && (!initializing || init_address != 5'd31);
  assign init_address_next = (reset || !initializing) ? 5'd0 : init_address + 5'd1;
  assign ready_next = !reset && (ready || (initializing && init_address == 5'd31));
  assign running_next = !reset && (running || (ready && valid));

  always_ff @(posedge clk) begin
    initializing <= init_next;
    init_address <= init_address_next;
    ready <= ready_next;
    running <= running_next;
  end

  // clock gates
  logic control_clk;
  logic setting_clk;
  logic boundary;

  meq_icg u_control_gate (
    .clk        (clk),
    .enable     (en | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (control_clk)
  );

  meq_icg u_setting_gate (
    .clk        (clk),
    .enable     ((en & (boundary | ~running)) | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (setting_clk)
  );

  // frame position
  logic [3:0] phase;
  logic [3:0] phase_next;
  logic [4:0] frame;
  logic [4:0] frame_next;
  logic       primed;
  logic       primed_next;
  logic       tracking;
  logic       tracking_next;

  assign boundary = running && phase == 4'd15;
  assign phase_next = (reset || !running) ? 4'd0 : phase + 4'd1;
  assign frame_next = (reset || !running) ? 5'd31 : frame + 5'(boundary);
  assign primed_next = !reset && running && (primed || boundary);
  assign tracking_next = !reset && running && (tracking || (primed && boundary));

  always_ff @(posedge control_clk) begin
    phase <= phase_next;
    frame <= frame_next;
    primed <= primed_next;
    tracking <= tracking_next;
  end

  // bank, save and restore
  logic restore_take;
  logic save_take;
  logic frame_save;
  logic frame_restore;
  logic frame_save_next;
  logic frame_restore_next;
  logic bank_next;

  assign restore_take = boundary && restore_pending;
  assign save_take = boundary && save_pending && !restore_pending;
  assign bank_next = !reset && (bank ^ (boundary && frame_save));
  assign frame_save_next = !reset && running && (boundary ? save_take : frame_save);
  assign frame_restore_next = !reset && running && (boundary ? restore_take : frame_restore);
  assign read_half_next = bank_next ^ frame_restore_next;
  assign write_half_next = bank_next ^ frame_save_next;
  assign save_taken = en & save_take;
  assign restore_taken = en & restore_take;

  always_ff @(posedge control_clk) begin
    bank <= bank_next;
    frame_save <= frame_save_next;
    frame_restore <= frame_restore_next;
  end

  // settings in force
  always_ff @(posedge setting_clk) begin
    kp <= kp_setting;
    ki <= ki_setting;
  end

  // sample memory schedule
  logic [3:0] sample_read;

  for (genvar j = 0; j < 4; j++) begin : g_stream
    logic [3:0] age;
    logic       ahead;
    logic [4:0] symbol;

    assign age = 4'(4 * j - 4) - phase_next;
    assign ahead = (j == 0) || phase_next > 4'(4 * j - 4);
    assign symbol = frame_next + 5'(ahead);

    always_ff @(posedge control_clk) begin
      if (reset) begin
        sample_read[j] <= 1'b0;
        sample_write[j] <= 1'b0;
      end else begin
        sample_read[j] <= age != 4'd0 && age < 4'(AGES);
        sample_write[j] <= age == 4'd0;
      end
      sample_address[j] <= symbol - 5'(age);
      bus_load[j] <= sample_read[j] || sample_write[j];
      bus_newest[j] <= sample_write[j];
    end
  end

  assign sample_access = sample_read | sample_write;

  // phase decodes
  always_ff @(posedge control_clk) begin
    take <= running && phase_next == 4'd11;
    sum_first <= phase_next >= 4'd6 && phase_next <= 4'd9;
    output_load <= tracking_next && phase_next == 4'd10;
    for (int i = 0; i < 4; i++)
      acc_valid[i] <= tracking_next && phase_next == 4'(3 + i);
  end

  // readback request
  always_ff @(posedge control_clk) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= tap_request;
    request_fir <= tap_fir;
    request_lane <= tap_lane;
  end

  // readback completion
  logic        done_any;
  logic [3:0]  done_fir;
  logic [3:0]  done_lane;
  logic [45:0] done_data;
  logic        done_valid;

  always_comb begin
    done_any = 1'b0;
    done_fir = '0;
    done_lane = '0;
    done_data = '0;
    for (int k = 0; k < TAPS; k++) begin
      done_any = done_any | lane_tap_done[k];
      done_fir = done_fir | lane_tap_fir[k];
      done_lane = done_lane | (4'(k) & {4{lane_tap_done[k]}});
      done_data = done_data | lane_tap_data[k];
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset)
      done_valid <= 1'b0;
    else
      done_valid <= done_any;
    tap_done_fir <= done_fir;
    tap_done_lane <= done_lane;
  end

  // completion data
  // The lanes drive zero data outside a completion, so the word changes only at a completion
  // and at the enabled cycle after it, where done_valid opens the gate to clear the word.
  logic tap_done_clk;

  meq_icg u_tap_done_gate (
    .clk        (clk),
    .enable     ((en & (done_any | done_valid)) | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (tap_done_clk)
  );

  always_ff @(posedge tap_done_clk)
    tap_done_data <= done_data;

  assign tap_done = done_valid & en;

  // lane tap ports, mirrored for the check below
  logic [4:0] mirror_read_address;
  logic       mirror_adapt_valid;
  logic [4:0] mirror_adapt_address;
  logic       mirror_write_valid;
  logic [4:0] mirror_write_address;

  assign mirror_read_address = {bank ^ frame_restore, phase};

  always_ff @(posedge control_clk) begin
    mirror_adapt_valid <= !reset && running;
    mirror_adapt_address <= {bank ^ frame_save, phase};
    mirror_write_valid <= !reset && mirror_adapt_valid;
    mirror_write_address <= mirror_adapt_address;
  end

  always_ff @(posedge clk) begin
    if (!reset && en && running)
      a_tap_word: assert (!(mirror_write_valid && mirror_write_address == mirror_read_address));
    if (!reset)
      a_init_idle: assert (!(initializing && running));
  end

  for (genvar j = 0; j < 4; j++) begin : g_check
    always_ff @(posedge clk) begin
      if (!reset && en && running)
        a_sample_port: assert (!(sample_read[j] && sample_write[j]));
    end
  end

endmodule
