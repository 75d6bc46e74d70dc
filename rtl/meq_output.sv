module meq_output (
  input  logic                clk,
  input  logic                reset,
  input  logic                initializing,
  input  logic                en,
  input  logic                test_enable,
  input  logic                load,
  input  logic [3:0][11:0]    z_i,
  input  logic [3:0][11:0]    z_q,
  input  logic [3:0][4:0]     d_i,
  input  logic [3:0][4:0]     d_q,
  output logic                sym_valid,
  output logic [135:0]        sym_data
);

  logic control_clk;
  logic symbol_clk;
  logic presented;

  meq_icg u_control_gate (
    .clk        (clk),
    .enable     (en | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (control_clk)
  );

  meq_icg u_symbol_gate (
    .clk        (clk),
    .enable     ((en & load) | reset | initializing),
    .test_enable(test_enable),
    .gated_clk  (symbol_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset)
      presented <= 1'b0;
    else
      presented <= load;
  end

  always_ff @(posedge symbol_clk) begin
    for (int i = 0; i < 4; i++)
      sym_data[34 * i +: 34] <= {d_q[i], d_i[i], z_q[i], z_i[i]};
  end

  assign sym_valid = presented & en;

endmodule
