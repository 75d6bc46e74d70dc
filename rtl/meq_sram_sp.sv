module meq_sram_sp (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        access,
  input  logic        write,
  input  logic [4:0]  address,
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

  fakeram_32x46 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (access)
  );

endmodule
