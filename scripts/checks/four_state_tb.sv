// Checks in four states that no output of the top is unknown after both resets, under short random traffic.
`timescale 1ns/1ps
module four_state_tb;

  localparam int CYCLES = 1500;                  // core cycles checked after the resets
  localparam bit [11:0] ADDR_CTRL        = 12'h000;
  localparam bit [11:0] ADDR_STRIPE_ROWS = 12'h004;
  localparam bit [11:0] ADDR_STATUS      = 12'h008;
  localparam bit [11:0] ADDR_SNAPSHOT    = 12'h00C;
  localparam bit [11:0] ADDR_LANE0_COUNT = 12'h100;

  // CLOCKS
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  always #0.625 clk = ~clk;
  initial begin
    #3.7;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [127:0] rast_data = '0;
  logic         rast_valid = 1'b0;
  wire          rast_ready;
  wire  [63:0]  link_data;
  wire          link_valid;
  wire          link_frame_end;
  logic         link_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [19:0]  scan_out;

  blic dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .rast_data      (rast_data),
    .rast_valid     (rast_valid),
    .rast_ready     (rast_ready),
    .link_data      (link_data),
    .link_valid     (link_valid),
    .link_frame_end (link_frame_end),
    .link_ready     (link_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // CHECKS
  // Checking starts once both resets are released, and covers every core
  // and APB edge from then on.
  bit checking = 1'b0;
  int core_checks = 0;
  int apb_checks = 0;
  int unknowns = 0;
  int link_words = 0;
  int beats = 0;

  task automatic unknown(string port);
    if (unknowns < 10)
      $display("[%0t] %s is unknown", $time, port);
    unknowns++;
  endtask

  always @(posedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(rast_ready))
        unknown("rast_ready");
      if ($isunknown(link_valid))
        unknown("link_valid");
      if ($isunknown(link_frame_end))
        unknown("link_frame_end");
      if (link_valid === 1'b1 && $isunknown(link_data))
        unknown("link_data");
      if (link_valid === 1'b1 && link_ready)
        link_words++;
      if (rast_valid && rast_ready === 1'b1)
        beats++;
    end
  end

  always @(posedge apb_pclk) begin
    if (checking) begin
      apb_checks++;
      if ($isunknown(apb_pready))
        unknown("apb_pready");
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr");
      if ($isunknown(apb_prdata))
        unknown("apb_prdata");
    end
  end

  // APB
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // TRAFFIC
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  string design_name = "RTL";

  initial begin
    void'($value$plusargs("design=%s", design_name));
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    checking = 1'b1;

    fork
      begin
        apb_access(1'b1, ADDR_STRIPE_ROWS, 32'd2);
        apb_access(1'b1, ADDR_CTRL, 32'h0000_0F01);
        apb_access(1'b0, ADDR_STATUS, 32'd0);
        apb_access(1'b1, ADDR_SNAPSHOT, 32'd1);
        repeat (20) apb_access(1'b0, ADDR_STATUS, 32'd0);
        apb_access(1'b0, ADDR_LANE0_COUNT, 32'd0);
      end
      begin
        repeat (CYCLES) begin
          @(negedge clk);
          if (!rast_valid || rast_ready === 1'b1) begin
            rast_valid = next_random() % 4 != 0;
            rast_data = {next_random(), next_random(), next_random(), next_random()};
          end
          link_ready = next_random() % 5 != 0;
        end
      end
    join

    checking = 1'b0;
    $display("four-state: %0d core and %0d APB edges, %0d beats in, %0d link words out", core_checks, apb_checks, beats, link_words);
    if (unknowns == 0 && link_words > 0)
      $display("FOUR STATE PASS: %s, no unknown output in %0d core cycles", design_name, core_checks);
    else if (unknowns == 0)
      $display("FOUR STATE FAIL: %s, the traffic sent no link word, so the data outputs were not seen", design_name);
    else
      $display("FOUR STATE FAIL: %s, %0d unknown output samples in %0d core cycles", design_name, unknowns, core_checks);
    $finish;
  end

endmodule
