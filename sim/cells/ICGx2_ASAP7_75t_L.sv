module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  // latch is transparent while CLK is low
  always_latch
    if (!CLK)
      open_q = ENA | SE;

  assign GCLK = CLK & open_q;

endmodule
