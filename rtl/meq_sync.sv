module meq_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset,
  output logic reset_ahead,
  output logic out_of_reset
);

  logic [1:0] released;
  logic       settle;
  logic       hold;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n_async)
    if (!reset_n_async)
      released <= 2'b00;
    else
      released <= {released[0], 1'b1};

  // The plain stages move the assertion onto a clock edge as well, so that every register enters
  // reset in the same cycle. reset asserts two edges after settle and releases one edge after it,
  // so settle tells the AXI engine of a coming reset before the logic behind the port takes it.
  always_ff @(posedge clk) begin
    settle <= ~released[1];
    hold   <= settle;
    reset  <= settle & hold;
  end

  assign reset_ahead = settle;

  // Low from the asynchronous assertion until the last plain stage has released the logic. Port
  // copies of outputs are gated with it, so that they are low in reset with or without a clock.
  assign out_of_reset = released[1] & ~hold;

endmodule
