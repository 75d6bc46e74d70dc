module meq_sram_tp (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        read,
  input  logic [4:0]  read_address,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  logic ram_clk;

  meq_icg u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeregfile_32x46 u_ram (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write),
    .wmask_in  ({46{1'b1}}),
    .rclk      (ram_clk),
    .wclk      (ram_clk)
  );

endmodule
