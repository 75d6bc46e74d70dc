// sets the design's tap count for model-against-RTL runs outside the signed-off bench,
// which instantiates the design with its default
module taps_override;
  defparam amberjack_meq_tb.dut.TAPS = `TAPS_OVERRIDE;
endmodule
