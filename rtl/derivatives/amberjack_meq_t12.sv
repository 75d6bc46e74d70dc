// Amberjack-MEQ at the planned tap count: twelve MAC lanes, four sample memories and twelve tap
// memories (Architecture, section Memories). The derivative level amberjack_meq_t12 is this wrapper
// around the frozen block; its ports are those of amberjack_meq.
module amberjack_meq_t12 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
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

  amberjack_meq #(
    .TAPS(12)
  ) u_meq (
    .*
  );

endmodule
