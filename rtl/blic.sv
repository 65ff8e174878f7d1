// Inline bitmap compressor top: four lanes, input distributor, link framer and registers.
module blic (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  input  logic [127:0] rast_data,
  input  logic         rast_valid,
  output logic         rast_ready,

  output logic [63:0]  link_data,
  output logic         link_valid,
  output logic         link_frame_end,
  input  logic         link_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  // The top's own chains (16 to 19) are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // RESETS
  // Each domain's synchronized reset is the asynchronous input of the other
  // domain's synchronizer, so both nets are flopped both ways on purpose.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic apb_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_reset_apb_n;
  logic apb_reset_core_n;

  blic_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  blic_reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .rst_n       (apb_rst_n)
  );

  blic_reset_sync u_core_reset_apb (
    .clk         (apb_pclk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_reset_apb_n)
  );

  blic_reset_sync u_apb_reset_core (
    .clk         (clk),
    .async_rst_n (apb_rst_n),
    .rst_n       (apb_reset_core_n)
  );

  // DISTRIBUTOR
  logic         lane_rst_n;
  logic         cfg_valid;
  logic [5:0]   cfg_ctrl;
  logic [11:0]  cfg_stripe_rows;
  logic [127:0] pix_data;
  logic [3:0]   pix_valid;
  logic [3:0]   pix_last;
  logic [3:0]   pix_credit;
  logic [3:0]   ctl_enable;
  logic [3:0]   ctl_ctx_keep;

  blic_distributor u_dist (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_rst_n      (lane_rst_n),
    .rast_data       (rast_data),
    .rast_valid      (rast_valid),
    .rast_ready      (rast_ready),
    .cfg_valid       (cfg_valid),
    .cfg_ctrl        (cfg_ctrl),
    .cfg_stripe_rows (cfg_stripe_rows),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_last        (pix_last),
    .pix_credit      (pix_credit),
    .ctl_enable      (ctl_enable),
    .ctl_ctx_keep    (ctl_ctx_keep)
  );

  // LANES
  logic [255:0] code_data;
  logic [3:0]   code_valid;
  logic [15:0]  code_bytes;
  logic [3:0]   code_end;
  logic [3:0]   code_hold;
  logic [3:0]   sts_decision;
  logic [3:0]   sts_coding;
  logic [3:0]   sts_starved;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   sts_idle;                 // no consumer at the top
  /* verilator lint_on UNUSEDSIGNAL */

  blic_lane u_lane0 (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .pix_data     (pix_data[31:0]),
    .pix_valid    (pix_valid[0]),
    .pix_last     (pix_last[0]),
    .pix_credit   (pix_credit[0]),
    .ctl_enable   (ctl_enable[0]),
    .ctl_ctx_keep (ctl_ctx_keep[0]),
    .code_data    (code_data[63:0]),
    .code_valid   (code_valid[0]),
    .code_bytes   (code_bytes[3:0]),
    .code_end     (code_end[0]),
    .code_hold    (code_hold[0]),
    .sts_decision (sts_decision[0]),
    .sts_coding   (sts_coding[0]),
    .sts_starved  (sts_starved[0]),
    .sts_idle     (sts_idle[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  blic_lane u_lane1 (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .pix_data     (pix_data[63:32]),
    .pix_valid    (pix_valid[1]),
    .pix_last     (pix_last[1]),
    .pix_credit   (pix_credit[1]),
    .ctl_enable   (ctl_enable[1]),
    .ctl_ctx_keep (ctl_ctx_keep[1]),
    .code_data    (code_data[127:64]),
    .code_valid   (code_valid[1]),
    .code_bytes   (code_bytes[7:4]),
    .code_end     (code_end[1]),
    .code_hold    (code_hold[1]),
    .sts_decision (sts_decision[1]),
    .sts_coding   (sts_coding[1]),
    .sts_starved  (sts_starved[1]),
    .sts_idle     (sts_idle[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  blic_lane u_lane2 (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .pix_data     (pix_data[95:64]),
    .pix_valid    (pix_valid[2]),
    .pix_last     (pix_last[2]),
    .pix_credit   (pix_credit[2]),
    .ctl_enable   (ctl_enable[2]),
    .ctl_ctx_keep (ctl_ctx_keep[2]),
    .code_data    (code_data[191:128]),
    .code_valid   (code_valid[2]),
    .code_bytes   (code_bytes[11:8]),
    .code_end     (code_end[2]),
    .code_hold    (code_hold[2]),
    .sts_decision (sts_decision[2]),
    .sts_coding   (sts_coding[2]),
    .sts_starved  (sts_starved[2]),
    .sts_idle     (sts_idle[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  blic_lane u_lane3 (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .pix_data     (pix_data[127:96]),
    .pix_valid    (pix_valid[3]),
    .pix_last     (pix_last[3]),
    .pix_credit   (pix_credit[3]),
    .ctl_enable   (ctl_enable[3]),
    .ctl_ctx_keep (ctl_ctx_keep[3]),
    .code_data    (code_data[255:192]),
    .code_valid   (code_valid[3]),
    .code_bytes   (code_bytes[15:12]),
    .code_end     (code_end[3]),
    .code_hold    (code_hold[3]),
    .sts_decision (sts_decision[3]),
    .sts_coding   (sts_coding[3]),
    .sts_starved  (sts_starved[3]),
    .sts_idle     (sts_idle[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  assign scan_out[19:16] = 4'd0;

  // BYTE BUFFERS
  logic [3:0]   write_valid;
  logic [15:0]  write_bytes;
  logic [35:0]  words_ready;
  logic [31:0]  request_index;
  logic [3:0]   end_valid;
  logic [31:0]  end_index;
  logic [15:0]  end_bytes;
  logic [3:0]   read_request;
  logic [255:0] read_data;
  logic [3:0]   read_valid;

  blic_byte_buffer u_buf0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .code_data     (code_data[63:0]),
    .code_valid    (code_valid[0]),
    .code_bytes    (code_bytes[3:0]),
    .code_end      (code_end[0]),
    .code_hold     (code_hold[0]),
    .write_valid   (write_valid[0]),
    .write_bytes   (write_bytes[3:0]),
    .words_ready   (words_ready[8:0]),
    .request_index (request_index[7:0]),
    .end_valid     (end_valid[0]),
    .end_index     (end_index[7:0]),
    .end_bytes     (end_bytes[3:0]),
    .read_request  (read_request[0]),
    .read_data     (read_data[63:0]),
    .read_valid    (read_valid[0])
  );

  blic_byte_buffer u_buf1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .code_data     (code_data[127:64]),
    .code_valid    (code_valid[1]),
    .code_bytes    (code_bytes[7:4]),
    .code_end      (code_end[1]),
    .code_hold     (code_hold[1]),
    .write_valid   (write_valid[1]),
    .write_bytes   (write_bytes[7:4]),
    .words_ready   (words_ready[17:9]),
    .request_index (request_index[15:8]),
    .end_valid     (end_valid[1]),
    .end_index     (end_index[15:8]),
    .end_bytes     (end_bytes[7:4]),
    .read_request  (read_request[1]),
    .read_data     (read_data[127:64]),
    .read_valid    (read_valid[1])
  );

  blic_byte_buffer u_buf2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .code_data     (code_data[191:128]),
    .code_valid    (code_valid[2]),
    .code_bytes    (code_bytes[11:8]),
    .code_end      (code_end[2]),
    .code_hold     (code_hold[2]),
    .write_valid   (write_valid[2]),
    .write_bytes   (write_bytes[11:8]),
    .words_ready   (words_ready[26:18]),
    .request_index (request_index[23:16]),
    .end_valid     (end_valid[2]),
    .end_index     (end_index[23:16]),
    .end_bytes     (end_bytes[11:8]),
    .read_request  (read_request[2]),
    .read_data     (read_data[191:128]),
    .read_valid    (read_valid[2])
  );

  blic_byte_buffer u_buf3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .code_data     (code_data[255:192]),
    .code_valid    (code_valid[3]),
    .code_bytes    (code_bytes[15:12]),
    .code_end      (code_end[3]),
    .code_hold     (code_hold[3]),
    .write_valid   (write_valid[3]),
    .write_bytes   (write_bytes[15:12]),
    .words_ready   (words_ready[35:27]),
    .request_index (request_index[31:24]),
    .end_valid     (end_valid[3]),
    .end_index     (end_index[31:24]),
    .end_bytes     (end_bytes[15:12]),
    .read_request  (read_request[3]),
    .read_data     (read_data[255:192]),
    .read_valid    (read_valid[3])
  );

  // FRAMER
  logic frame_sent;

  blic_framer u_framer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .words_ready    (words_ready),
    .request_index  (request_index),
    .end_valid      (end_valid),
    .end_index      (end_index),
    .end_bytes      (end_bytes),
    .read_request   (read_request),
    .read_data      (read_data),
    .read_valid     (read_valid),
    .link_data      (link_data),
    .link_valid     (link_valid),
    .link_frame_end (link_frame_end),
    .link_ready     (link_ready),
    .frame_sent     (frame_sent)
  );

  // COUNTERS
  logic         snapshot_take;
  logic [561:0] snapshot_core;

  blic_lane_counters u_counters (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .decision           (sts_decision),
    .coding             (sts_coding),
    .starved            (sts_starved),
    .write_valid        (write_valid),
    .write_bytes        (write_bytes),
    .frame_sent         (frame_sent),
    .active_ctrl        (cfg_ctrl),
    .active_stripe_rows (cfg_stripe_rows),
    .snapshot_take      (snapshot_take),
    .snapshot           (snapshot_core)
  );

  // REGISTERS AND CROSSINGS
  logic [5:0]   ctrl_value;
  logic [11:0]  stripe_rows_value;
  logic         cfg_write;
  logic         cfg_pending;
  logic         snapshot_request;
  logic         snapshot_busy;
  logic         snapshot_valid;
  logic [561:0] snapshot_apb;

  blic_apb_regs u_apb (
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (apb_rst_n),
    .core_reset_apb_n  (core_reset_apb_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .ctrl_value        (ctrl_value),
    .stripe_rows_value (stripe_rows_value),
    .cfg_write         (cfg_write),
    .cfg_pending       (cfg_pending),
    .snapshot_request  (snapshot_request),
    .snapshot_busy     (snapshot_busy),
    .snapshot_valid    (snapshot_valid),
    .snapshot_apb      (snapshot_apb)
  );

  blic_cdc u_cdc (
    .scan_en           (scan_en),
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (apb_rst_n),
    .core_reset_apb_n  (core_reset_apb_n),
    .cfg_write         (cfg_write),
    .ctrl_value        (ctrl_value),
    .stripe_rows_value (stripe_rows_value),
    .cfg_pending       (cfg_pending),
    .snapshot_request  (snapshot_request),
    .snapshot_busy     (snapshot_busy),
    .snapshot_valid    (snapshot_valid),
    .snapshot_apb      (snapshot_apb),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .apb_reset_core_n  (apb_reset_core_n),
    .cfg_valid         (cfg_valid),
    .cfg_ctrl          (cfg_ctrl),
    .cfg_stripe_rows   (cfg_stripe_rows),
    .snapshot_take     (snapshot_take),
    .snapshot_core     (snapshot_core)
  );

endmodule
