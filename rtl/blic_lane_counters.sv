// Per-lane event counters on the core clock, with a snapshot copy.
module blic_lane_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   decision,
  input  logic [3:0]   coding,
  input  logic [3:0]   starved,
  input  logic [3:0]   write_valid,
  input  logic [15:0]  write_bytes,
  input  logic         frame_sent,

  input  logic [5:0]   active_ctrl,
  input  logic [11:0]  active_stripe_rows,

  input  logic         snapshot_take,
  output logic [561:0] snapshot           // {ctrl, rows, frames, lane counters}
);

  // EVENT REGISTERS
  // Events come from the lanes and the east end, so they are registered
  // before the adders. The snapshot counts every event registered so far.
  logic [3:0]  decision_q;
  logic [3:0]  coding_q;
  logic [3:0]  starved_q;
  logic [3:0]  write_valid_q;
  logic [15:0] write_bytes_q;
  logic        frame_sent_q;

  // Byte counts are read only with their write strobe, so each lane's
  // field loads only on a write, which lets synthesis gate its clock.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (write_valid[k]) begin
        write_bytes_q[4*k +: 4] <= write_bytes[4*k +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_q    <= '0;
      coding_q      <= '0;
      starved_q     <= '0;
      write_valid_q <= '0;
      frame_sent_q  <= 1'b0;
    end else begin
      decision_q    <= decision;
      coding_q      <= coding;
      starved_q     <= starved;
      write_valid_q <= write_valid;
      frame_sent_q  <= frame_sent;
    end
  end

  // COUNTERS
  logic [31:0] count      [16];           // lane k at 4k: decisions, coding, starved, bytes
  logic [31:0] count_next [16];
  logic [15:0] count_step;
  logic [31:0] frames;
  logic [31:0] frames_next;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign count_step[4*k +: 4] = {write_valid_q[k], starved_q[k], coding_q[k], decision_q[k]};
    assign count_next[4*k]     = count[4*k] + 32'(decision_q[k]);
    assign count_next[4*k + 1] = count[4*k + 1] + 32'(coding_q[k]);
    assign count_next[4*k + 2] = count[4*k + 2] + 32'(starved_q[k]);
    assign count_next[4*k + 3] = count[4*k + 3] + (write_valid_q[k] ? 32'(write_bytes_q[4*k +: 4]) : 32'd0);
  end

  assign frames_next = frames + 32'(frame_sent_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        count[i] <= '0;
      end
      frames <= '0;
    end else begin
      // A counter loads only when it steps, so that its clock can be gated.
      for (int i = 0; i < 16; i++) begin
        if (count_step[i]) begin
          count[i] <= count_next[i];
        end
      end
      if (frame_sent_q) begin
        frames <= frames_next;
      end
    end
  end

  // SNAPSHOT
  // The copy takes the next values, so an event registered in the
  // snapshot's own cycle is counted in it.
  logic snapshot_clk;

  blic_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot[561:556] <= active_ctrl;
    snapshot[555:544] <= active_stripe_rows;
    snapshot[543:512] <= frames_next;
    for (int i = 0; i < 16; i++) begin
      snapshot[32*i +: 32] <= count_next[i];
    end
  end

endmodule
