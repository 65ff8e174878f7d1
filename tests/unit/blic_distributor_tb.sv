// Unit testbench of the distributor: latency, credits, stripes and control.
module blic_distributor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lane_rst_n;
  logic [127:0] rast_data = '0;
  logic         rast_valid = 1'b0;
  logic         rast_ready;
  logic         cfg_valid = 1'b0;
  logic [5:0]   cfg_ctrl = 6'b111101;
  logic [11:0]  cfg_stripe_rows = 12'd2;
  logic [127:0] pix_data;
  logic [3:0]   pix_valid;
  logic [3:0]   pix_last;
  logic [3:0]   pix_credit = '0;
  logic [3:0]   ctl_enable;
  logic [3:0]   ctl_ctx_keep;

  always #5 clk = !clk;

  blic_distributor dut (.*);

  // STATE OF THE BENCH
  int errors = 0;
  int edge_count = 0;
  int accepted_beats = 0;
  int first_beats = 0;
  int credit_stalls = 0;
  logic offer_taken = 1'b0;
  int mode = 0;                           // 0 random valid, 1 every cycle, 2 up to a stripe start
  logic [17:0] cfg_before;                // {ctrl, rows} at the previous edge

  // Expected beats in acceptance order
  logic [127:0] expect_data  [$];
  int           expect_edge  [$];
  logic         expect_last  [$];
  logic         expect_first [$];
  logic [5:0]   expect_ctrl  [$];

  // Stripe position of the next accepted beat
  int beat_position = 0;
  int row_position = 0;
  int stripe_rows = 0;

  // Lane model: credits, words in flight and words received
  int lane_credits [4] = '{3, 2, 6, 10};  // initial credits, raised after the reset
  int returned     [4];
  int received     [4];
  int owed         [4];                   // credits to return
  int return_delay [4];
  int lane_delay = -1;                    // edges from a word to its credit, or random
  int due          [4][$];

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR at edge %0d: %s", edge_count, what);
    end
  endtask

  function automatic int rows_of(input logic [11:0] value);
    return (value == 12'd0) ? 4096 : int'(value);
  endfunction

  // ONE EDGE
  always @(posedge clk) begin
    edge_count <= edge_count + 1;

    // Acceptance at the rasterizer port
    if (rst_n && rast_valid && rast_ready) begin
      logic first;
      logic last;
      first = (beat_position == 0) && (row_position == 0);
      if (first) begin
        stripe_rows = rows_of(cfg_before[11:0]);
        first_beats++;
        if (!cfg_before[12]) begin
          fail("a stripe started while ENABLE was clear");
        end
      end
      last = (beat_position == 255) && (row_position == stripe_rows - 1);
      expect_data.push_back(rast_data);
      expect_edge.push_back(edge_count);
      expect_last.push_back(last);
      expect_first.push_back(first);
      expect_ctrl.push_back(cfg_before[17:12]);
      accepted_beats++;
      offer_taken = 1'b1;
      beat_position = (beat_position + 1) % 256;
      if (beat_position == 0) begin
        row_position = last ? 0 : row_position + 1;
      end
    end

    // Words at the lane port registers
    if (lane_rst_n && (pix_valid != 4'b0000)) begin
      if (pix_valid != 4'b1111) begin
        fail($sformatf("pix_valid %b is not the same for every lane", pix_valid));
      end
      if (expect_data.size() == 0) begin
        fail("a word with no accepted beat");
      end else begin
        logic [127:0] data;
        int           accepted_edge;
        logic         last;
        logic         first;
        logic [5:0]   ctrl;
        data          = expect_data.pop_front();
        accepted_edge = expect_edge.pop_front();
        last          = expect_last.pop_front();
        first         = expect_first.pop_front();
        ctrl          = expect_ctrl.pop_front();
        if (edge_count != accepted_edge + 2) begin
          fail($sformatf("word of edge %0d reached the lane at edge %0d", accepted_edge, edge_count));
        end
        if (pix_data != data) begin
          fail("pix_data differs from the beat");
        end
        if (pix_last != {4{last}}) begin
          fail($sformatf("pix_last %b, expected %b", pix_last, last));
        end
        if (first && ((ctl_enable != ctrl[5:2]) || (ctl_ctx_keep != {4{ctrl[1]}}))) begin
          fail($sformatf("control %b/%b at a first word, expected %b/%b",
                         ctl_enable, ctl_ctx_keep, ctrl[5:2], ctrl[1]));
        end
      end
      for (int k = 0; k < 4; k++) begin
        received[k]++;
        if (lane_delay >= 0) begin
          due[k].push_back(edge_count + lane_delay);
        end else begin
          owed[k]++;
        end
        if (received[k] > returned[k]) begin
          fail($sformatf("lane %0d got word %0d with only %0d credits", k, received[k], returned[k]));
        end
      end
    end

    // Reset and configuration gate the port
    if ((!lane_rst_n || !cfg_valid) && rast_ready) begin
      fail("rast_ready high in reset or before the configuration arrived");
    end

    if (rast_valid && !rast_ready && cfg_valid && lane_rst_n) begin
      credit_stalls++;
    end

    cfg_before <= {cfg_ctrl, cfg_stripe_rows};
  end

  // LANE CREDIT RETURNS
  // Initial credits one a cycle after reset, then one per word after a delay.
  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pix_credit[k] <= 1'b0;
      if (!lane_rst_n) begin
        due[k].delete();
        owed[k] = lane_credits[k];
        returned[k] = 0;
        received[k] = 0;
        return_delay[k] = 0;
      end else if ((due[k].size() > 0) && (due[k][0] <= edge_count)) begin
        void'(due[k].pop_front());
        pix_credit[k] <= 1'b1;
        returned[k]++;
      end else if (owed[k] > 0) begin
        if (return_delay[k] > 0) begin
          return_delay[k]--;
        end else begin
          pix_credit[k] <= 1'b1;
          returned[k]++;
          owed[k]--;
          return_delay[k] = (lane_delay >= 0) ? 0 : $urandom_range(0, 3);
        end
      end
    end
  end

  // RASTERIZER
  always @(negedge clk) begin
    if (offer_taken || !rast_valid) begin
      offer_taken = 1'b0;
      rast_valid <= (mode == 1) ? 1'b1 : (mode == 0) ? ($urandom_range(0, 3) != 0)
                  : ((beat_position != 0) || (row_position != 0));
      rast_data  <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_to_stripe_start;
    // Waits until the next beat to accept is a stripe's first beat
    while (!((beat_position == 0) && (row_position == 0))) begin
      @(posedge clk);
    end
  endtask

  // SEQUENCE
  initial begin
    int beats_before;
    int firsts_before;
    int row_reached;

    wait_edges(5);
    rst_n = 1'b1;

    // Ready stays low until the configuration has arrived
    wait_edges(30);
    if (accepted_beats != 0) begin
      fail("beats taken before the configuration arrived");
    end
    cfg_valid = 1'b1;

    // Two stripes of two rows with random valid and tight credits
    wait_edges(2200);
    if (first_beats < 2) begin
      fail($sformatf("only %0d stripes started", first_beats));
    end

    // Control changed in mid-stripe applies at the next first beat
    @(negedge clk);
    while (row_position != 1) begin
      @(negedge clk);
    end
    cfg_ctrl        = 6'b010111;
    cfg_stripe_rows = 12'd1;
    run_to_stripe_start();
    wait_edges(600);

    // ENABLE clear stops the next stripe from starting
    @(negedge clk);
    cfg_ctrl = 6'b110110;
    mode = 1;
    run_to_stripe_start();
    beats_before = accepted_beats;
    wait_edges(300);
    if (accepted_beats != beats_before) begin
      fail("beats taken across a stripe start with ENABLE clear");
    end
    @(negedge clk);
    cfg_ctrl = 6'b111111;
    cfg_stripe_rows = 12'd3;
    firsts_before = first_beats;
    wait_edges(20);
    if (first_beats != firsts_before + 1) begin
      fail("no stripe started after ENABLE was set");
    end

    // Control changed in the cycle before a waiting first beat is taken
    mode = 2;
    run_to_stripe_start();
    do begin
      @(posedge clk);
      #1;
    end while (!rast_ready);
    cfg_ctrl = 6'b100101;
    mode = 1;
    firsts_before = first_beats;
    wait_edges(1);
    #1;
    if (first_beats != firsts_before + 1) begin
      fail($sformatf("the waiting first beat was not taken (ready %b valid %b credits %0d %0d %0d %0d cfg_valid %b pos %0d/%0d)", rast_ready, rast_valid, dut.credits[0], dut.credits[1], dut.credits[2], dut.credits[3], cfg_valid, beat_position, row_position));
    end

    // Full rate with every beat offered
    beats_before = accepted_beats;
    wait_edges(400);
    $display("full rate: %0d beats in 400 cycles, %0d credit stalls so far",
             accepted_beats - beats_before, credit_stalls);

    // Core reset in mid-row, then the rasterizer restarts at beat 0
    while (beat_position != 100) begin
      @(negedge clk);
    end
    row_reached = row_position;
    rst_n = 1'b0;
    wait_edges(2);
    if (rast_ready) begin
      fail("rast_ready high during reset");
    end
    wait_edges(6);
    expect_data.delete();
    expect_edge.delete();
    expect_last.delete();
    expect_first.delete();
    expect_ctrl.delete();
    beat_position = 0;
    row_position = 0;
    lane_credits = '{10, 10, 10, 10};
    lane_delay = 0;
    @(negedge clk);
    rst_n = 1'b1;
    firsts_before = first_beats;
    wait_edges(1200);
    if (first_beats == firsts_before) begin
      fail("no stripe after the core reset");
    end

    // With credits returned at once every offered beat is taken
    beats_before = accepted_beats;
    wait_edges(400);
    if (accepted_beats - beats_before < 400) begin
      fail($sformatf("%0d beats in 400 cycles with credits returned at once", accepted_beats - beats_before));
    end

    // Ten credits and a lane that returns each one four edges after the
    // word lands: the loop has no slack left and must still run at full rate
    @(negedge clk);
    rst_n = 1'b0;
    wait_edges(8);
    expect_data.delete();
    expect_edge.delete();
    expect_last.delete();
    expect_first.delete();
    expect_ctrl.delete();
    beat_position = 0;
    row_position = 0;
    lane_credits = '{10, 10, 10, 10};
    lane_delay = 4;
    @(negedge clk);
    rst_n = 1'b1;
    wait_edges(40);
    beats_before = accepted_beats;
    wait_edges(400);
    $display("ten credits, lane delay %0d: %0d beats in 400 cycles", lane_delay, accepted_beats - beats_before);
    if (accepted_beats - beats_before < 400) begin
      fail("ten credits do not sustain a word a cycle");
    end

    wait_edges(20);
    $display("accepted %0d beats, %0d stripes, reset at row %0d, %0d credit stalls",
             accepted_beats, first_beats, row_reached, credit_stalls);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
