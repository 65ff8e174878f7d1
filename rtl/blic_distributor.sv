// Rasterizer input: capture at the west pins, credits and stripe counting.
module blic_distributor (
  input  logic         clk,
  input  logic         rst_n,
  output logic         lane_rst_n,

  input  logic [127:0] rast_data,
  input  logic         rast_valid,
  output logic         rast_ready,

  input  logic         cfg_valid,
  input  logic [5:0]   cfg_ctrl,          // {LANE_ENABLE, CTX_KEEP, ENABLE}
  input  logic [11:0]  cfg_stripe_rows,

  output logic [127:0] pix_data,
  output logic [3:0]   pix_valid,
  output logic [3:0]   pix_last,
  input  logic [3:0]   pix_credit,
  output logic [3:0]   ctl_enable,
  output logic [3:0]   ctl_ctx_keep
);

  localparam int CREDIT_BITS = 4;         // a lane holds at most ten credits out

  logic local_rst_n;

  // LOCAL RESET
  // The lanes share this synchronizer, so their first credit pulses can
  // never fall into a cycle in which the credit counters are still held.
  blic_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (local_rst_n)
  );

  assign lane_rst_n = local_rst_n;

  // CAPTURE AT THE PINS
  logic [127:0] capture_data;
  logic         capture_valid;
  logic         ready_q;

  always_ff @(posedge clk) begin
    capture_data <= rast_data;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= rast_valid & ready_q;
    end
  end

  // The synchronizer asserts at once, so no beat is taken at the edge
  // that first sees the reset.
  assign rast_ready = ready_q & local_rst_n;

  // STRIPE POSITION
  logic [7:0]  beat;
  logic [11:0] row;
  logic [11:0] last_row;
  logic        first_beat;
  logic        last_beat;
  logic [7:0]  beat_next;
  logic [11:0] row_next;

  assign first_beat = (beat == 8'd0) && (row == 12'd0);
  assign last_beat  = (beat == 8'd255) && (row == last_row);

  always_comb begin
    beat_next = beat;
    row_next  = row;
    if (capture_valid) begin
      beat_next = beat + 8'd1;
      if (last_beat) begin
        row_next = 12'd0;
      end else if (beat == 8'd255) begin
        row_next = row + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      beat <= 8'd0;
      row  <= 12'd0;
    end else begin
      beat <= beat_next;
      row  <= row_next;
    end
  end

  // CONTROL SAMPLE
  // The sample only follows the core's copy while rast_ready is low, so a
  // first beat always meets the control that allowed it in.
  logic [17:0] config_word;
  logic [17:0] sample;
  logic [17:0] sample_next;

  assign config_word = {cfg_ctrl, cfg_stripe_rows};
  assign sample_next = ready_q ? sample : config_word;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      sample <= '0;
    end else begin
      sample <= sample_next;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && first_beat) begin
      last_row <= sample[11:0] - 12'd1;
    end
  end

  // CREDITS
  // Returned credits are registered first, because the far lane's pulse
  // crosses most of the band. A late credit only delays a word.
  logic [3:0]             credit_in;
  logic [CREDIT_BITS-1:0] credits      [4];
  logic [CREDIT_BITS-1:0] credits_next [4];
  logic [3:0]             credit_ok;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= pix_credit;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_credit
    // A returned credit and a sent word in one cycle cancel
    always_comb begin
      credits_next[k] = credits[k];
      if (credit_in[k] && !capture_valid) begin
        credits_next[k] = credits[k] + 1'b1;
      end else if (!credit_in[k] && capture_valid) begin
        credits_next[k] = credits[k] - 1'b1;
      end
    end

    // Room for the beat that may be captured now and one more
    assign credit_ok[k] = ready_q ? (credits_next[k] >= CREDIT_BITS'(2))
                                  : (credits_next[k] != '0);

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        credits[k] <= '0;
      end else begin
        credits[k] <= credits_next[k];
      end
    end
  end

  // READY
  logic next_first;
  logic next_last;
  logic stripe_blocked;
  logic ready_next;

  assign next_first     = (beat_next == 8'd0) && (row_next == 12'd0);
  assign next_last      = (beat_next == 8'd255) && (row_next == last_row);
  assign stripe_blocked = !sample_next[12] && (next_first || (ready_q && next_last));
  assign ready_next     = cfg_valid
                        && (&credit_ok)
                        && (sample_next == config_word)
                        && !stripe_blocked;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // DISTRIBUTION
  always_ff @(posedge clk) begin
    pix_data <= capture_data;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      pix_valid    <= '0;
      pix_last     <= '0;
      ctl_enable   <= '0;
      ctl_ctx_keep <= '0;
    end else begin
      pix_valid <= {4{capture_valid}};
      pix_last  <= {4{capture_valid && last_beat}};
      if (capture_valid && first_beat) begin
        ctl_enable   <= sample[17:14];
        ctl_ctx_keep <= {4{sample[13]}};
      end
    end
  end

  // LATENCY CHECK
  logic [1:0] accepted;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      accepted <= '0;
    end else begin
      accepted <= {accepted[0], rast_valid & rast_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst_n && accepted[1]) begin
      assert (pix_valid == 4'b1111);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_credit_check
    always_ff @(posedge clk) begin
      if (local_rst_n && capture_valid) begin
        assert (credits[k] != '0);
      end
      if (local_rst_n && credit_in[k]) begin
        assert (credits[k] != '1);
      end
    end
  end

endmodule
