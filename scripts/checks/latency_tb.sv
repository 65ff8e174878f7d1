// Measures the edges from a beat's acceptance to each waiting lane's first decision write-back.
`timescale 1ns/1ps
module latency_tb;

  localparam int LIMIT       = 9;                // edges, from the rasterizer port to the state update
  localparam int STRIPES     = 4;
  localparam int BEATS       = 256 * STRIPES;    // one row a stripe
  localparam int QUIET       = 24;               // idle cycles that make a lane wait on input
  localparam int TIMEOUT     = 200;
  localparam bit [11:0] ADDR_CTRL        = 12'h000;
  localparam bit [11:0] ADDR_STRIPE_ROWS = 12'h004;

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
    .link_ready     (1'b1),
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

  // EDGES
  // Each rising edge of clk gets a number. The lane status is read inside
  // the top, where sts_decision marks a decision's state write-back.
  int edge_count = 0;
  int quiet_cycles = 0;
  wire [3:0] decision = dut.sts_decision;
  wire [3:0] waiting = dut.sts_starved | dut.sts_idle;

  always @(posedge clk) begin
    edge_count++;
    quiet_cycles = (decision === 4'd0) ? quiet_cycles + 1 : 0;
  end

  // APB
  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // BEATS
  logic [31:0] random_state = 32'h6A09_E667;
  int histogram [LIMIT + 2];
  int measured = 0;
  int longest = 0;
  int shortest = 1000;
  int not_waiting = 0;
  int timeouts = 0;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic send_beat();
    int accepted;
    int first [4];
    bit seen [4];
    int waited;

    // One beat, once every lane has been quiet long enough to wait on input.
    // Everything is sampled on the falling edge, between rising edges.
    while (quiet_cycles < QUIET)
      @(negedge clk);
    rast_valid = 1'b1;
    rast_data = {next_random(), next_random(), next_random(), next_random()};
    while (rast_ready !== 1'b1)
      @(negedge clk);
    accepted = edge_count + 1;
    for (int lane = 0; lane < 4; lane++) begin
      seen[lane] = 1'b0;
      if (waiting[lane] !== 1'b1)
        not_waiting++;
    end
    @(negedge clk);
    rast_valid = 1'b0;

    // First write-back of each lane
    waited = 0;
    while (!(seen[0] && seen[1] && seen[2] && seen[3]) && waited < TIMEOUT) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!seen[lane] && decision[lane] === 1'b1) begin
          seen[lane] = 1'b1;
          first[lane] = edge_count - accepted;
        end
      end
      @(negedge clk);
      waited++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!seen[lane]) begin
        timeouts++;
        continue;
      end
      measured++;
      longest = (first[lane] > longest) ? first[lane] : longest;
      shortest = (first[lane] < shortest) ? first[lane] : shortest;
      histogram[(first[lane] > LIMIT) ? LIMIT + 1 : first[lane]]++;
    end
  endtask

  // RUN
  // Stripes of one row, the first two without context keep and the last two
  // with it, so that first words meet the previous stripe's flush and store.
  initial begin
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    apb_write(ADDR_STRIPE_ROWS, 32'd1);
    apb_write(ADDR_CTRL, 32'h0000_0F01);

    for (int beat = 0; beat < BEATS; beat++) begin
      if (beat == 256 + 16)
        fork
          apb_write(ADDR_CTRL, 32'h0000_0F03);
        join_none
      send_beat();
    end

    for (int edges = 0; edges <= LIMIT + 1; edges++)
      if (histogram[edges] != 0)
        $display("%s%0d edges: %0d first decisions", (edges > LIMIT) ? "over " : "", (edges > LIMIT) ? LIMIT : edges, histogram[edges]);
    $display("latency: %0d beats, %0d lane measurements, %0d lanes not waiting, %0d without a decision", BEATS, measured, not_waiting, timeouts);
    if (longest <= LIMIT && not_waiting == 0 && timeouts == 0 && measured == 4 * BEATS)
      $display("LATENCY PASS: %0d to %0d edges from acceptance to the first write-back, limit %0d", shortest, longest, LIMIT);
    else
      $display("LATENCY FAIL: %0d to %0d edges from acceptance to the first write-back, limit %0d", shortest, longest, LIMIT);
    $finish;
  end

endmodule
