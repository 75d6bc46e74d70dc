module meq_sum #(
  parameter int TAPS = 10
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      initializing,
  input  logic                      en,
  input  logic                      test_enable,
  input  logic                      first,
  input  logic [TAPS-1:0][22:0]     product_i,
  input  logic [TAPS-1:0][22:0]     product_q,
  output logic signed [25:0]        acc_i,
  output logic signed [25:0]        acc_q
);

  localparam int GROUPS = (TAPS + 3) / 4;

  function automatic logic signed [25:0] saturate26(logic signed [27:0] value);
    if (value[27:25] != {3{value[27]}})
      return {value[27], {25{~value[27]}}};
    return value[25:0];
  endfunction

  logic tree_clk;
  logic ring_clk;

  meq_icg u_tree_gate (
    .clk        (clk),
    .enable     (en | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (tree_clk)
  );

  meq_icg u_ring_gate (
    .clk        (clk),
    .enable     (en | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (ring_clk)
  );

  // s1 groups of four lanes
  logic signed [24:0] group_next_i [GROUPS];
  logic signed [24:0] group_next_q [GROUPS];
  logic signed [24:0] group_i [GROUPS];
  logic signed [24:0] group_q [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next_i[g] = '0;
      group_next_q[g] = '0;
      for (int k = 4 * g; k < 4 * g + 4; k++) begin
        if (k < TAPS) begin
          group_next_i[g] = group_next_i[g] + 25'(signed'(product_i[k]));
          group_next_q[g] = group_next_q[g] + 25'(signed'(product_q[k]));
        end
      end
    end
  end

  always_ff @(posedge tree_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_i[g] <= group_next_i[g];
      group_q[g] <= group_next_q[g];
    end
  end

  // s2 all lanes
  logic signed [26:0] total_next_i;
  logic signed [26:0] total_next_q;
  logic signed [26:0] total_i;
  logic signed [26:0] total_q;

  always_comb begin
    total_next_i = '0;
    total_next_q = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_next_i = total_next_i + 27'(group_i[g]);
      total_next_q = total_next_q + 27'(group_q[g]);
    end
  end

  always_ff @(posedge tree_clk) begin
    total_i <= total_next_i;
    total_q <= total_next_q;
  end

  // accumulators
  // The four accumulators rotate once per cycle, so the stream of the current
  // phase is always in the last slot and no read multiplexer is needed. A
  // finished sum stays in slot 0 for one cycle only, the cycle of acc_valid.
  logic signed [25:0] ring_i [4];
  logic signed [25:0] ring_q [4];
  logic signed [25:0] carry_i;
  logic signed [25:0] carry_q;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;

  assign carry_i = first ? 26'sd0 : ring_i[3];
  assign carry_q = first ? 26'sd0 : ring_q[3];
  assign sum_i = 28'(carry_i) + 28'(total_i);
  assign sum_q = 28'(carry_q) + 28'(total_q);

  always_ff @(posedge ring_clk) begin
    ring_i[0] <= saturate26(sum_i);
    ring_q[0] <= saturate26(sum_q);
    for (int n = 1; n < 4; n++) begin
      ring_i[n] <= ring_i[n-1];
      ring_q[n] <= ring_q[n-1];
    end
  end

  assign acc_i = ring_i[0];
  assign acc_q = ring_q[0];

endmodule
