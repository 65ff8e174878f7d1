// Port trace of the four lanes while the top-level bench runs a case.
module blic_trace;

  blic_tb bench ();

  // OUTPUT FILES
  string folder;
  int    files [4];
  longint edges = 0;

  initial begin
    if (!$value$plusargs("trace=%s", folder))
      folder = "build/trace";
    for (int lane = 0; lane < 4; lane++) begin
      files[lane] = $fopen($sformatf("%s/lane%0d.trace", folder, lane), "w");
      if (files[lane] == 0)
        $fatal(1, "cannot write %s/lane%0d.trace", folder, lane);
      $fdisplay(files[lane], "# edge rst_n pix_data pix_valid pix_last pix_credit ctl_enable ctl_ctx_keep code_data code_valid code_bytes code_end code_hold sts_decision sts_coding sts_starved sts_idle scan_en scan_in scan_out");
    end
  end

  // LANE PORTS AT EACH RISING EDGE
  // Every line holds the values that the edge samples, because the top
  // drives the lane inputs from registers and the bench drives on edges.
`define TRACE_LANE(lane) \
    $fdisplay(files[lane], "%0d %b %h %b %b %b %b %b %h %b %h %b %b %b %b %b %b %b %h %h", edges, \
              bench.dut.u_lane``lane``.rst_n, bench.dut.u_lane``lane``.pix_data, \
              bench.dut.u_lane``lane``.pix_valid, bench.dut.u_lane``lane``.pix_last, \
              bench.dut.u_lane``lane``.pix_credit, bench.dut.u_lane``lane``.ctl_enable, \
              bench.dut.u_lane``lane``.ctl_ctx_keep, bench.dut.u_lane``lane``.code_data, \
              bench.dut.u_lane``lane``.code_valid, bench.dut.u_lane``lane``.code_bytes, \
              bench.dut.u_lane``lane``.code_end, bench.dut.u_lane``lane``.code_hold, \
              bench.dut.u_lane``lane``.sts_decision, bench.dut.u_lane``lane``.sts_coding, \
              bench.dut.u_lane``lane``.sts_starved, bench.dut.u_lane``lane``.sts_idle, \
              bench.dut.u_lane``lane``.scan_en, bench.dut.u_lane``lane``.scan_in, \
              bench.dut.u_lane``lane``.scan_out)

  always @(posedge bench.clk) begin
    `TRACE_LANE(0);
    `TRACE_LANE(1);
    `TRACE_LANE(2);
    `TRACE_LANE(3);
    edges = edges + 1;
  end

  final begin
    for (int lane = 0; lane < 4; lane++)
      $fclose(files[lane]);
  end

endmodule
