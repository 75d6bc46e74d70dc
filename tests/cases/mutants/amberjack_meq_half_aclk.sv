module amberjack_meq_half_aclk #(
  parameter int TAPS = 10
) (
  input  logic         clk,
  input  logic         rst_n,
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

  // aclk is clk divided by two with rising edges aligned, as on the chip; the divider has no
  // reset, so either phase against the resets is covered
  logic divide;
  logic aclk;

  always_ff @(posedge clk)
    divide <= ~divide;

  ICGx2_ASAP7_75t_L u_aclk_gate (
    .CLK  (clk),
    .ENA  (divide),
    .SE   (1'b0),
    .GCLK (aclk)
  );

  amberjack_meq #(
    .TAPS(TAPS)
  ) u_level (
    .*
  );

endmodule
