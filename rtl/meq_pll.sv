module meq_pll (
  input  logic               clk,
  input  logic               reset,
  input  logic               init,
  input  logic               en,
  input  logic               test_enable,
  input  logic               acc_valid,
  input  logic signed [25:0] acc_i,
  input  logic signed [25:0] acc_q,
  input  logic        [4:0]  kp,
  input  logic        [4:0]  ki,
  output logic signed [11:0] z_i,
  output logic signed [11:0] z_q,
  output logic        [4:0]  d_i,
  output logic        [4:0]  d_q,
  output logic signed [11:0] eb_i,
  output logic signed [11:0] eb_q
);

  function automatic logic signed [12:0] saturate13(input logic signed [19:0] value);
    if (value[19:12] == {8{value[19]}})
      return value[12:0];
    return {value[19], {12{!value[19]}}};
  endfunction

  function automatic logic signed [11:0] saturate12(input logic signed [15:0] value);
    if (value[15:11] == {5{value[15]}})
      return value[11:0];
    return {value[15], {11{!value[15]}}};
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [24:0] value);
    if (value[24] == value[23])
      return value[23:0];
    return {value[24], {23{!value[24]}}};
  endfunction

  // stage strobes
  logic at_d1;
  logic at_d2;
  logic at_sl;
  logic at_b1;
  logic at_b2;
  logic at_x1;
  logic at_x2;
  logic at_t1;
  logic at_t2;

  // clock gates, one per stage group
  localparam int STROBES = 0;
  localparam int D0 = 1;
  localparam int D1 = 2;
  localparam int D2 = 3;
  localparam int SL = 4;
  localparam int B1 = 5;
  localparam int B2 = 6;
  localparam int X1 = 7;
  localparam int X2 = 8;
  localparam int T1 = 9;
  localparam int T2 = 10;
  localparam int GROUPS = 11;

  // init clears the registers like reset, because it also opens every gate
  // and an open gate would load whatever the idle pipeline presents
  logic clear;
  assign clear = reset | init;

  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clock;

  assign group_enable[STROBES] = 1'b1;
  assign group_enable[D0] = acc_valid;
  assign group_enable[D1] = at_d1;
  assign group_enable[D2] = at_d2;
  assign group_enable[SL] = at_sl;
  assign group_enable[B1] = at_b1;
  assign group_enable[B2] = at_b2;
  assign group_enable[X1] = at_x1;
  assign group_enable[X2] = at_x2;
  assign group_enable[T1] = at_t1;
  assign group_enable[T2] = at_t2;

  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    meq_icg u_gate (
      .clk         (clk),
      .enable      ((en & group_enable[g]) | clear),
      .test_enable (test_enable),
      .gated_clk   (group_clock[g])
    );
  end

  always_ff @(posedge group_clock[STROBES]) begin
    if (clear) begin
      at_d1 <= 1'b0;
      at_d2 <= 1'b0;
      at_sl <= 1'b0;
      at_b1 <= 1'b0;
      at_b2 <= 1'b0;
      at_x1 <= 1'b0;
      at_x2 <= 1'b0;
      at_t1 <= 1'b0;
      at_t2 <= 1'b0;
    end else begin
      at_d1 <= acc_valid;
      at_d2 <= at_d1;
      at_sl <= at_d2;
      at_b1 <= at_sl;
      at_b2 <= at_b1;
      at_x1 <= at_b2;
      at_x2 <= at_x1;
      at_t1 <= at_x2;
      at_t2 <= at_t1;
    end
  end

  // phasor, read at D1 and B1
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  // D0 fir output
  // kp and ki are sampled here, inside the frame in which they are in force,
  // to keep the long route from the settings registers off the loop filter
  logic signed [12:0] y_i;
  logic signed [12:0] y_q;
  logic [4:0] kp_symbol;
  logic [4:0] ki_symbol;

  always_ff @(posedge group_clock[D0]) begin
    if (clear) begin
      y_i <= '0;
      y_q <= '0;
      kp_symbol <= '0;
      ki_symbol <= '0;
    end else begin
      y_i <= saturate13(20'((27'(acc_i) + 27'sd64) >>> 7));
      y_q <= saturate13(20'((27'(acc_q) + 27'sd64) >>> 7));
      kp_symbol <= kp;
      ki_symbol <= ki;
    end
  end

  // D1 derotation products
  logic signed [23:0] y_i_cos;
  logic signed [23:0] y_q_sin;
  logic signed [23:0] y_q_cos;
  logic signed [23:0] y_i_sin;

  always_ff @(posedge group_clock[D1]) begin
    if (clear) begin
      y_i_cos <= '0;
      y_q_sin <= '0;
      y_q_cos <= '0;
      y_i_sin <= '0;
    end else begin
      y_i_cos <= 24'(y_i) * 24'(cosine);
      y_q_sin <= 24'(y_q) * 24'(sine);
      y_q_cos <= 24'(y_q) * 24'(cosine);
      y_i_sin <= 24'(y_i) * 24'(sine);
    end
  end

  // D2 equalized symbol
  always_ff @(posedge group_clock[D2]) begin
    if (clear) begin
      z_i <= '0;
      z_q <= '0;
    end else begin
      z_i <= saturate12(16'((26'(y_i_cos) + 26'(y_q_sin) + 26'sd512) >>> 10));
      z_q <= saturate12(16'((26'(y_q_cos) - 26'(y_i_sin) + 26'sd512) >>> 10));
    end
  end

  // SL slicer
  logic [4:0] d_i_next;
  logic [4:0] d_q_next;
  logic [11:0] decision_i;
  logic [11:0] decision_q;
  logic signed [7:0] e_i;
  logic signed [7:0] e_q;

  assign d_i_next = {~z_i[11], z_i[10:7]};
  assign d_q_next = {~z_q[11], z_q[10:7]};
  assign decision_i = {d_i_next, 7'd0} - 12'd1984;
  assign decision_q = {d_q_next, 7'd0} - 12'd1984;

  always_ff @(posedge group_clock[SL]) begin
    if (clear) begin
      d_i <= '0;
      d_q <= '0;
      e_i <= '0;
      e_q <= '0;
    end else begin
      d_i <= d_i_next;
      d_q <= d_q_next;
      e_i <= 8'(decision_i - z_i);
      e_q <= 8'(decision_q - z_q);
    end
  end

  // B1 and P1 products
  // the decision is 64 times the odd level 2d - 31, so the phase detector
  // multiplies by the level and pd gets its six zero bits back at LF
  logic signed [5:0] level_i;
  logic signed [5:0] level_q;
  logic signed [17:0] e_i_cos;
  logic signed [17:0] e_q_sin;
  logic signed [17:0] e_i_sin;
  logic signed [17:0] e_q_cos;
  logic signed [11:0] e_i_level_q;
  logic signed [11:0] e_q_level_i;

  assign level_i = $signed({~d_i[4], d_i[3:0], 1'b1});
  assign level_q = $signed({~d_q[4], d_q[3:0], 1'b1});

  always_ff @(posedge group_clock[B1]) begin
    if (clear) begin
      e_i_cos <= '0;
      e_q_sin <= '0;
      e_i_sin <= '0;
      e_q_cos <= '0;
      e_i_level_q <= '0;
      e_q_level_i <= '0;
    end else begin
      e_i_cos <= 18'(e_i) * 18'(cosine);
      e_q_sin <= 18'(e_q) * 18'(sine);
      e_i_sin <= 18'(e_i) * 18'(sine);
      e_q_cos <= 18'(e_q) * 18'(cosine);
      e_i_level_q <= 12'(e_i) * 12'(level_q);
      e_q_level_i <= 12'(e_q) * 12'(level_i);
    end
  end

  // B2 and P2 error rotated back, phase detector
  logic signed [11:0] eb_b2_i;
  logic signed [11:0] eb_b2_q;
  logic signed [12:0] pd_high;

  always_ff @(posedge group_clock[B2]) begin
    if (clear) begin
      eb_b2_i <= '0;
      eb_b2_q <= '0;
      pd_high <= '0;
    end else begin
      eb_b2_i <= saturate12(16'((19'(e_i_cos) - 19'(e_q_sin) + 19'sd32) >>> 6));
      eb_b2_q <= saturate12(16'((19'(e_i_sin) + 19'(e_q_cos) + 19'sd32) >>> 6));
      pd_high <= 13'(e_i_level_q) - 13'(e_q_level_i);
    end
  end

  // X1 and LF broadcast, loop filter
  // round(pd, k) is kept as pd >>> k with the last bit shifted out below it,
  // and that bit goes in as a carry so that f and theta each take one adder
  logic signed [18:0] pd;
  logic signed [19:0] pd_by_ki;
  logic signed [19:0] pd_by_kp;
  logic signed [11:0] eb_x1_i;
  logic signed [11:0] eb_x1_q;
  logic signed [23:0] f;
  logic signed [19:0] proportional;

  assign pd = {pd_high, 6'd0};
  assign pd_by_ki = $signed({pd, 1'b0}) >>> ki_symbol;
  assign pd_by_kp = $signed({pd, 1'b0}) >>> kp_symbol;

  always_ff @(posedge group_clock[X1]) begin
    if (clear) begin
      eb_x1_i <= '0;
      eb_x1_q <= '0;
      f <= '0;
      proportional <= '0;
    end else begin
      eb_x1_i <= eb_b2_i;
      eb_x1_q <= eb_b2_q;
      f <= saturate24(25'(f) + 25'($signed(pd_by_ki[19:1])) + 25'(pd_by_ki[0]));
      proportional <= pd_by_kp;
    end
  end

  // X2 and NCO
  logic [23:0] theta;

  always_ff @(posedge group_clock[X2]) begin
    if (clear) begin
      eb_i <= '0;
      eb_q <= '0;
      theta <= '0;
    end else begin
      eb_i <= eb_x1_i;
      eb_q <= eb_x1_q;
      theta <= theta + f + 24'($signed(proportional[19:1])) + 24'(proportional[0]);
    end
  end

  // T1 table lookup
  logic [1:0] quadrant;
  logic [10:0] table_near;
  logic [10:0] table_far;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic sine_negative;
  logic cosine_negative;

  assign quadrant = theta[23:22];

  meq_sine u_sine_near (
    .address (theta[21:14]),
    .value   (table_near)
  );

  meq_sine u_sine_far (
    .address (~theta[21:14]),
    .value   (table_far)
  );

  always_ff @(posedge group_clock[T1]) begin
    if (clear) begin
      sine_magnitude <= '0;
      cosine_magnitude <= '0;
      sine_negative <= 1'b0;
      cosine_negative <= 1'b0;
    end else begin
      sine_magnitude <= quadrant[0] ? table_far : table_near;
      cosine_magnitude <= quadrant[0] ? table_near : table_far;
      sine_negative <= quadrant[1];
      cosine_negative <= quadrant[1] ^ quadrant[0];
    end
  end

  // T2 quadrant signs
  always_ff @(posedge group_clock[T2]) begin
    if (clear) begin
      cosine <= 12'sd1024;
      sine <= 12'sd3;
    end else begin
      cosine <= cosine_negative ? -12'(cosine_magnitude) : 12'(cosine_magnitude);
      sine <= sine_negative ? -12'(sine_magnitude) : 12'(sine_magnitude);
    end
  end

  // a symbol must not start while the previous one is still in the loop,
  // because its D1 would read the phasor before T2 has written it
  assert property (@(posedge clk) disable iff (clear !== 1'b0)
    !(en && acc_valid && (at_d1 || at_d2 || at_sl || at_b1 || at_b2 || at_x1 || at_x2 || at_t1 || at_t2)));

endmodule
