// Shifts a random pattern through every scan chain of a stitched netlist and checks each output.
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef LANE
  localparam int CHAINS = 4;
  localparam string LEVEL = "lane";
`else
  localparam int CHAINS = 20;
  localparam string LEVEL = "top with its lanes";
`endif
  localparam int EXTRA_BITS = 256;               // bits compared after each chain fills

  // SHIFT CLOCK
  logic clk = 1'b0;
  always #5.0 clk = ~clk;

  // DUT
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef LANE
  blic_lane dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pix_data     (32'd0),
    .pix_valid    (1'b0),
    .pix_last     (1'b0),
    .pix_credit   (),
    .ctl_enable   (1'b0),
    .ctl_ctx_keep (1'b0),
    .code_data    (),
    .code_valid   (),
    .code_bytes   (),
    .code_end     (),
    .code_hold    (1'b0),
    .sts_decision (),
    .sts_coding   (),
    .sts_starved  (),
    .sts_idle     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  blic dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .apb_pclk       (clk),
    .apb_presetn    (1'b1),
    .rast_data      (128'd0),
    .rast_valid     (1'b0),
    .rast_ready     (),
    .link_data      (),
    .link_valid     (),
    .link_frame_end (),
    .link_ready     (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // CHAIN TABLE
  int  length   [CHAINS];
  bit  inverted [CHAINS];
  int  checked  [CHAINS];
  int  wrong    [CHAINS];
  bit  sent     [CHAINS][$];

  task automatic read_table();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int rows = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "chain %0d is outside 0 to %0d", chain, CHAINS - 1);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS)
      $fatal(1, "%s lists %0d chains, not %0d", path, rows, CHAINS);
  endtask

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge, so a bit sent
  // before rising edge k is at a chain of L flops' output after edge k+L-1.
  logic [31:0] random_state = 32'hACE1_2468;
  int cycles;
  bit failed = 1'b0;

  initial begin
    read_table();
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    cycles += EXTRA_BITS;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + EXTRA_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain]))
            wrong[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        scan_in[chain] = random_state[7];
        sent[chain].push_back(random_state[7]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops%s, %0d bits compared, %0d wrong", chain, length[chain],
               inverted[chain] ? ", inverting" : "", checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] != EXTRA_BITS)
        failed = 1'b1;
    end
    $display("SCAN SHIFT %s: %s, %0d chains, %0d cycles at 10 ns", failed ? "FAIL" : "PASS", LEVEL, CHAINS, cycles);
    $finish;
  end

endmodule
