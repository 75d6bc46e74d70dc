module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;

  // the sequence shifted into every chain
  localparam int PATTERN_BITS = 64;
  localparam int WALK_BITS = 32;
  localparam int RANDOM_BITS = 64;
  localparam int SEQUENCE_BITS = PATTERN_BITS + 2 * WALK_BITS + RANDOM_BITS;
  localparam logic [7:0] PATTERN = 8'b0110_1001;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         aresetn = 1'b1;
  logic         smp_valid = 1'b0;
  logic [159:0] smp_data = '0;
  logic         smp_en = 1'b0;
  logic         sym_valid;
  logic [135:0] sym_data;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // the design under test: amberjack_meq, or a derivative level's top named by MEQ_DUT
`ifndef MEQ_DUT
  `define MEQ_DUT amberjack_meq
`endif
  `MEQ_DUT dut (.*);

  // shift mode runs both clocks at 4 ns with rising edges together
  always #2 begin
    clk = ~clk;
    aclk = ~aclk;
  end

  // chain order as stitched

  int    length [CHAINS];
  bit    inverts [CHAINS];
  string clock_name [CHAINS];
  int    longest = 0;
  int    failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("SCAN FAIL %s", message);
    $error("%s", message);
  endtask

  task automatic read_chains(input string path);
    int    file;
    string line;
    int    chain;
    int    position;
    string clock;
    string cell_name;
    int    invert;
    int    row;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    void'($fgets(line, file));
    row = 1;
    while ($fgets(line, file) != 0) begin
      row++;
      if (line.len() <= 1)
        continue;
      if ($sscanf(line, "%d %d %s %s %d", chain, position, clock, cell_name, invert) != 5)
        $fatal(1, "%s row %0d cannot be read: %s", path, row, line);
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "%s row %0d names chain %0d", path, row, chain);
      if (position != length[chain])
        $fatal(1, "%s row %0d: position %0d of chain %0d, expected %0d", path, row, position, chain, length[chain]);
      if (length[chain] == 0)
        clock_name[chain] = clock;
      else if (clock != clock_name[chain])
        $fatal(1, "chain %0d mixes %s and %s", chain, clock_name[chain], clock);
      inverts[chain] ^= invert[0];
      length[chain]++;
    end
    $fclose(file);

    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0 || length[c] > MAX_LENGTH)
        $fatal(1, "chain %0d holds %0d flip-flops", c, length[c]);
      if (length[c] > longest)
        longest = length[c];
      $display("chain %0d: %0d flip-flops on %s, output %s", c, length[c], clock_name[c],
               inverts[c] ? "inverted" : "true");
    end
  endtask

  // the known pattern, then a walking one, a walking zero and a random part of each chain's own

  bit random_bits [CHAINS][RANDOM_BITS];

  function automatic bit sequence_bit(input int c, input int index);
    if (index < PATTERN_BITS)
      return PATTERN[7 - index % 8];
    index -= PATTERN_BITS;
    if (index < WALK_BITS)
      return index == 0;
    index -= WALK_BITS;
    if (index < WALK_BITS)
      return index != 0;
    index -= WALK_BITS;
    if (index < RANDOM_BITS)
      return random_bits[c][index];
    return 1'b0;
  endfunction

  task automatic draw_random_bits();
    int unsigned state;

    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E37_79B9 * (c + 1);
      for (int i = 0; i < RANDOM_BITS; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        random_bits[c][i] = state[0];
      end
    end
  endtask

  // the bit driven before rising edge k, counted from 1
  task automatic drive(input int k);
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = sequence_bit(c, k - 1);
  endtask

  int mismatches [CHAINS];

  // after edge k the last flip-flop of chain c holds the bit driven before edge k - length + 1
  task automatic check(input int k);
    int   index;
    logic expected;

    for (int c = 0; c < CHAINS; c++) begin
      index = k - length[c];
      if (index < 0 || index >= SEQUENCE_BITS)
        continue;
      expected = sequence_bit(c, index) ^ inverts[c];
      if (scan_out[c] !== expected) begin
        mismatches[c]++;
        if (mismatches[c] <= 4)
          fail($sformatf("chain %0d after edge %0d: scan_out %b, expected %b (bit %0d of the sequence)", c, k,
                         scan_out[c], expected, index));
      end
    end
  endtask

  initial begin
    string path;
    int    edges;
    int    broken;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    read_chains(path);
    draw_random_bits();

    scan_en = 1'b1;
    drive(1);
    edges = longest + SEQUENCE_BITS;
    for (int k = 1; k <= edges; k++) begin
      @(posedge clk);
      @(negedge clk);
      check(k);
      drive(k + 1);
    end

    broken = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d of %0d bits wrong", c, mismatches[c], SEQUENCE_BITS);
      if (mismatches[c] > 0)
        broken++;
    end
    $display("shifted %0d cycles", edges);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d of %0d chains", broken, CHAINS);
    $finish;
  end

endmodule
