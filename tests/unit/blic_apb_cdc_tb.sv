// Unit testbench of the APB registers, crossings and lane counters with each reset alone.
module blic_apb_cdc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         scan_en = 1'b0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [3:0]   decision = '0;
  logic [3:0]   coding = '0;
  logic [3:0]   starved = '0;
  logic [3:0]   write_valid = '0;
  logic [15:0]  write_bytes = '0;
  logic         frame_sent = 1'b0;

  // Clocks drift against each other
  always #0.625 clk = !clk;
  always #4.987 apb_pclk = !apb_pclk;

  // DESIGN, WIRED AS IN THE TOP
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         core_reset_apb_n;
  logic         apb_reset_core_n;
  logic [5:0]   ctrl_value;
  logic [11:0]  stripe_rows_value;
  logic         cfg_write;
  logic         cfg_pending;
  logic         snapshot_request;
  logic         snapshot_busy;
  logic         snapshot_valid;
  logic [561:0] snapshot_apb;
  logic         cfg_valid;
  logic [5:0]   cfg_ctrl;
  logic [11:0]  cfg_stripe_rows;
  logic         snapshot_take;
  logic [561:0] snapshot_core;

  blic_reset_sync u_core_reset (.clk(clk), .async_rst_n(rst_n), .rst_n(core_rst_n));
  blic_reset_sync u_apb_reset (.clk(apb_pclk), .async_rst_n(apb_presetn), .rst_n(apb_rst_n));
  blic_reset_sync u_core_reset_apb (.clk(apb_pclk), .async_rst_n(core_rst_n), .rst_n(core_reset_apb_n));
  blic_reset_sync u_apb_reset_core (.clk(clk), .async_rst_n(apb_rst_n), .rst_n(apb_reset_core_n));

  blic_apb_regs u_apb (.*);

  blic_cdc u_cdc (.*);

  blic_lane_counters u_counters (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .decision           (decision),
    .coding             (coding),
    .starved            (starved),
    .write_valid        (write_valid),
    .write_bytes        (write_bytes),
    .frame_sent         (frame_sent),
    .active_ctrl        (cfg_ctrl),
    .active_stripe_rows (cfg_stripe_rows),
    .snapshot_take      (snapshot_take),
    .snapshot           (snapshot_core)
  );

  // STATE OF THE BENCH
  int errors = 0;
  logic events_on = 1'b0;
  longint count [19];                     // frames at 2, lane counters from 3 on
  logic [17:0] allowed [$];               // {ctrl, rows} values the core may hold

  task automatic fail(input string what);
    errors++;
    if (errors < 30) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // COUNTER EVENTS AND THE CORE'S COPY
  logic [17:0] core_before = '0;

  always @(negedge clk) begin
    if (events_on) begin
      decision    <= 4'($urandom);
      coding      <= 4'($urandom);
      starved     <= 4'($urandom);
      write_valid <= 4'($urandom);
      write_bytes <= 16'($urandom);
      frame_sent  <= $urandom_range(0, 7) == 0;
    end else begin
      decision    <= '0;
      coding      <= '0;
      starved     <= '0;
      write_valid <= '0;
      frame_sent  <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 19; i++) begin
        count[i] = 0;
      end
    end else begin
      count[2] += frame_sent;
      for (int k = 0; k < 4; k++) begin
        count[3 + 4*k]     += decision[k];
        count[3 + 4*k + 1] += coding[k];
        count[3 + 4*k + 2] += starved[k];
        count[3 + 4*k + 3] += write_valid[k] ? write_bytes[4*k +: 4] : 0;
      end
    end

    // Every value the core takes is one that APB held
    if (core_rst_n && cfg_valid && ({cfg_ctrl, cfg_stripe_rows} != core_before)) begin
      logic found;
      found = 1'b0;
      foreach (allowed[n]) begin
        found |= allowed[n] == {cfg_ctrl, cfg_stripe_rows};
      end
      if (!found) begin
        fail($sformatf("core took %h, which APB never held", {cfg_ctrl, cfg_stripe_rows}));
      end
    end
    core_before <= {cfg_ctrl, cfg_stripe_rows};
  end

  // APB ACCESSES
  int max_waits = 0;                      // wait states allowed, only after a reset

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    // Driven and sampled on falling edges, away from the registers' edges
    @(negedge apb_pclk);
    if (apb_prdata != 32'd0) begin
      fail("prdata not zero outside an access phase");
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    #1;
    waits = 0;
    while (!apb_pready) begin
      waits++;
      if (waits > max_waits) begin
        fail($sformatf("access to %h not completed at once", address));
        break;
      end
      @(negedge apb_pclk);
      #1;
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (write && (read_data != 32'd0)) begin
      fail("prdata not zero in a write");
    end
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error);
    if (error != expect_error) begin
      fail($sformatf("write to %h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic expect_error);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error != expect_error) begin
      fail($sformatf("read of %h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic expect_error);
    logic [31:0] data;
    apb_read(address, data, expect_error);
    if (data != value) begin
      fail($sformatf("read %h from %h, expected %h", data, address, value));
    end
  endtask

  task automatic write_config(input logic [11:0] address, input logic [31:0] data);
    logic [17:0] held;
    apb_write(address, data, 1'b0);
    #1;
    held = {ctrl_value, stripe_rows_value};
    allowed.push_back(held);
  endtask

  task automatic wait_config(input logic [31:0] ctrl, input logic [31:0] rows);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(12'h008, status, 1'b0);
      polls++;
    end while (status[0] && (polls < 50));
    if (status[0]) begin
      fail("CFG_PENDING never cleared");
    end
    if (!cfg_valid || (cfg_ctrl != {ctrl[11:8], ctrl[1:0]}) || (cfg_stripe_rows != rows[11:0])) begin
      fail($sformatf("core holds %b/%0d (valid %b), expected %h/%0d", cfg_ctrl, cfg_stripe_rows,
                     cfg_valid, ctrl, rows));
    end
  endtask

  task automatic take_snapshot;
    logic [31:0] status;
    int polls;
    apb_write(12'h00C, 32'd1, 1'b0);
    polls = 0;
    do begin
      apb_read(12'h008, status, 1'b0);
      polls++;
    end while (status[1] && (polls < 50));
    if (status[1] || !status[3]) begin
      fail($sformatf("snapshot did not complete (STATUS %h)", status));
    end
  endtask

  // Compares every counter with the bench's counts, exactly or within the
  // counts seen before and after the snapshot
  task automatic check_snapshot(input longint low [19], input longint high [19]);
    logic [31:0] data;
    for (int i = 2; i < 19; i++) begin
      logic [11:0] address;
      address = (i == 2) ? 12'h018 : 12'(12'h100 + 4 * (i - 3));
      apb_read(address, data, 1'b0);
      if ((longint'(data) < (low[i] & 32'hFFFFFFFF)) || (longint'(data) > (high[i] & 32'hFFFFFFFF))) begin
        fail($sformatf("snapshot %h reads %0d, expected %0d to %0d", address, data, low[i], high[i]));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    longint counts_before [19];
    longint counts_after [19];
    longint zero [19];
    foreach (zero[i]) begin
      zero[i] = 0;
    end
    allowed.push_back({6'b111100, 12'd64});

    // Both resets released apart
    repeat (3) @(posedge apb_pclk);
    rst_n = 1'b1;
    repeat (2) @(posedge apb_pclk);
    if (apb_pready) begin
      fail("pready high during APB reset");
    end
    apb_presetn = 1'b1;
    @(posedge apb_pclk);
    while (!apb_pready) begin
      @(posedge apb_pclk);
    end

    // Reset values, and the core receives them
    expect_read(12'h000, 32'h00000F00, 1'b0);
    expect_read(12'h004, 32'h00000040, 1'b0);
    wait_config(32'h00000F00, 32'd64);
    expect_read(12'h010, 32'd0, 1'b0);
    expect_read(12'h0FC, 32'd0, 1'b0);

    // Configuration writes read back and reach the core
    write_config(12'h000, 32'hFFFF_F503);
    write_config(12'h004, 32'h0000_1003);
    expect_read(12'h000, 32'h00000503, 1'b0);
    expect_read(12'h004, 32'h00000003, 1'b0);
    wait_config(32'h503, 32'd3);

    // A quiet snapshot is exact
    events_on = 1'b1;
    repeat (40) @(posedge apb_pclk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    take_snapshot();
    check_snapshot(count, count);
    expect_read(12'h010, 32'h00000503, 1'b0);
    expect_read(12'h014, 32'h00000003, 1'b0);

    // A snapshot in traffic lies between the counts around it
    events_on = 1'b1;
    repeat (10) @(posedge apb_pclk);
    counts_before = count;
    take_snapshot();
    counts_after = count;
    check_snapshot(counts_before, counts_after);

    // Core reset alone in mid-traffic, with a transfer in flight
    write_config(12'h004, 32'd5);
    rst_n = 1'b0;
    repeat (3) @(posedge apb_pclk);
    expect_read(12'h008, 32'h00000005, 1'b0);       // CFG_PENDING and CORE_RESET
    expect_read(12'h018, 32'd0, 1'b1);
    expect_read(12'h104, 32'd0, 1'b1);
    expect_read(12'h010, 32'd0, 1'b1);
    apb_write(12'h00C, 32'd1, 1'b1);
    write_config(12'h000, 32'h00000701);
    expect_read(12'h000, 32'h00000701, 1'b0);
    if (cfg_valid) begin
      fail("core copy valid during core reset");
    end
    @(negedge apb_pclk);
    rst_n = 1'b1;
    // Access in the first APB cycle after the reset ends
    expect_read(12'h000, 32'h00000701, 1'b0);
    wait_config(32'h701, 32'd5);
    expect_read(12'h018, 32'd0, 1'b0);               // snapshot dropped
    data = '0;
    apb_read(12'h008, data, 1'b0);
    if (data[3] || data[1] || data[2]) begin
      fail($sformatf("STATUS %h after the core reset", data));
    end
    take_snapshot();
    check_snapshot(zero, count);
    expect_read(12'h010, 32'h00000701, 1'b0);

    // APB reset alone after an odd number of writes, in mid-transfer
    write_config(12'h000, 32'h00000303);
    write_config(12'h004, 32'd9);
    write_config(12'h000, 32'h00000C01);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (4) @(posedge clk);
    begin
      logic [17:0] held;
      held = {cfg_ctrl, cfg_stripe_rows};
      repeat (5) @(posedge apb_pclk);
      if (!cfg_valid || ({cfg_ctrl, cfg_stripe_rows} != held)) begin
        fail("core changed its copy during an APB reset");
      end
    end
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(posedge apb_pclk);
    while (!apb_pready) begin
      @(posedge apb_pclk);
    end
    // Access in the first APB cycle after the reset ends
    expect_read(12'h000, 32'h00000F00, 1'b0);
    wait_config(32'h00000F00, 32'd64);
    expect_read(12'h104, 32'd0, 1'b0);               // snapshot registers read zero

    // APB reset alone after an even number of writes
    write_config(12'h000, 32'h00000201);
    write_config(12'h004, 32'd7);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (6) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    // A read that starts with the release waits for the synchronizer
    max_waits = 3;
    expect_read(12'h000, 32'h00000F00, 1'b0);
    max_waits = 0;
    // A write in the first cycle after the reset is taken and sent
    write_config(12'h004, 32'd2);
    wait_config(32'h00000F00, 32'd2);

    // APB reset while a launched transfer is still crossing: the core
    // must not take it
    write_config(12'h004, 32'd11);
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b0;
    begin
      logic [17:0] held;
      held = {cfg_ctrl, cfg_stripe_rows};
      repeat (6) @(posedge apb_pclk);
      if ({cfg_ctrl, cfg_stripe_rows} != held) begin
        fail("core took a transfer after the APB reset asserted");
      end
    end
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(posedge apb_pclk);
    while (!apb_pready) begin
      @(posedge apb_pclk);
    end
    wait_config(32'h00000F00, 32'd64);

    // Snapshot request while one is open is ignored, the first completes
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    apb_write(12'h00C, 32'd1, 1'b0);
    apb_write(12'h00C, 32'd1, 1'b0);
    take_snapshot();
    check_snapshot(count, count);

    $display("snapshots and resets done, core copy %b/%0d", cfg_ctrl, cfg_stripe_rows);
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
    #100us;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
