// Configuration and snapshot handshakes between apb_pclk and clk.
module blic_cdc (
  input  logic         scan_en,

  input  logic         apb_pclk,
  input  logic         apb_rst_n,
  input  logic         core_reset_apb_n,  // core reset seen on apb_pclk
  input  logic         cfg_write,
  input  logic [5:0]   ctrl_value,
  input  logic [11:0]  stripe_rows_value,
  output logic         cfg_pending,
  input  logic         snapshot_request,
  output logic         snapshot_busy,
  output logic         snapshot_valid,
  output logic [561:0] snapshot_apb,

  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         apb_reset_core_n,  // APB reset seen on clk
  output logic         cfg_valid,
  output logic [5:0]   cfg_ctrl,
  output logic [11:0]  cfg_stripe_rows,
  output logic         snapshot_take,
  input  logic [561:0] snapshot_core
);

  // Both halves restart their toggles while either side is in reset
  logic apb_side_rst_n;
  logic core_side_rst_n;

  assign apb_side_rst_n  = apb_rst_n & core_reset_apb_n;
  assign core_side_rst_n = core_rst_n & apb_reset_core_n;

  // CONFIGURATION, APB HALF
  logic        cfg_request;
  logic        cfg_ack_apb;
  logic        cfg_need;
  logic        cfg_open;
  logic        cfg_launch;
  logic [17:0] cfg_held;

  assign cfg_open    = cfg_request != cfg_ack_apb;
  assign cfg_launch  = cfg_need && !cfg_open;
  assign cfg_pending = cfg_need || cfg_open;

  // A send is owed after either reset and after every write
  always_ff @(posedge apb_pclk) begin
    if (!apb_side_rst_n) begin
      cfg_need    <= 1'b1;
      cfg_request <= 1'b0;
    end else begin
      cfg_need    <= cfg_write || (cfg_need && !cfg_launch);
      cfg_request <= cfg_request ^ cfg_launch;
    end
  end

  // Held stable while the request is open
  always_ff @(posedge apb_pclk) begin
    if (apb_side_rst_n && cfg_launch) begin
      cfg_held <= {ctrl_value, stripe_rows_value};
    end
  end

  // SNAPSHOT, APB HALF
  logic snapshot_request_toggle;
  logic snapshot_ack_apb;
  logic snapshot_arrived;
  logic snapshot_apb_clk;

  assign snapshot_arrived = snapshot_busy && (snapshot_request_toggle == snapshot_ack_apb);

  always_ff @(posedge apb_pclk) begin
    if (!apb_side_rst_n) begin
      snapshot_request_toggle <= 1'b0;
      snapshot_busy           <= 1'b0;
      snapshot_valid          <= 1'b0;
    end else begin
      if (snapshot_request && !snapshot_busy) begin
        snapshot_request_toggle <= !snapshot_request_toggle;
        snapshot_busy           <= 1'b1;
      end else if (snapshot_arrived) begin
        snapshot_busy  <= 1'b0;
        snapshot_valid <= 1'b1;
      end
    end
  end

  blic_clock_gate u_snapshot_gate (
    .clk         (apb_pclk),
    .enable      (snapshot_arrived),
    .test_enable (scan_en),
    .gated_clk   (snapshot_apb_clk)
  );

  always_ff @(posedge snapshot_apb_clk) begin
    snapshot_apb <= snapshot_core;
  end

  // CONFIGURATION, CORE HALF
  logic cfg_request_core;
  logic cfg_ack;
  logic cfg_capture;

  blic_sync u_cfg_request_sync (
    .clk   (clk),
    .rst_n (core_side_rst_n),
    .d     (cfg_request),
    .q     (cfg_request_core)
  );

  assign cfg_capture = core_side_rst_n && (cfg_request_core != cfg_ack);

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_request_core;
    end
  end

  // The copy survives an APB reset alone
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid       <= 1'b0;
      cfg_ctrl        <= '0;
      cfg_stripe_rows <= '0;
    end else if (cfg_capture) begin
      cfg_valid                   <= 1'b1;
      {cfg_ctrl, cfg_stripe_rows} <= cfg_held;
    end
  end

  blic_sync u_cfg_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_side_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_apb)
  );

  // SNAPSHOT, CORE HALF
  logic snapshot_request_core;
  logic snapshot_ack;

  blic_sync u_snapshot_request_sync (
    .clk   (clk),
    .rst_n (core_side_rst_n),
    .d     (snapshot_request_toggle),
    .q     (snapshot_request_core)
  );

  assign snapshot_take = core_side_rst_n && (snapshot_request_core != snapshot_ack);

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_core;
    end
  end

  blic_sync u_snapshot_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_side_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_apb)
  );

endmodule
