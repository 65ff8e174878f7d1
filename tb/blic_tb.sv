// Self-checking top-level testbench of blic, driven by the generated cases.
module blic_tb;

  // The clock periods come from plusargs, so delays are not constant.
  /* verilator lint_off ZERODLY */

  // SIZES
  localparam int MAX_BEATS    = 32768;
  localparam int MAX_WORDS    = 16384;          // expected payload words per lane
  localparam int MAX_SEGMENTS = 4096;
  localparam int MAX_OPS      = 4096;
  localparam int CASE_FORMAT  = 1;

  // OPERATIONS
  localparam bit [7:0] OP_CASE         = 8'h01;
  localparam bit [7:0] OP_END          = 8'h02;
  localparam bit [7:0] OP_APB_WRITE    = 8'h10;
  localparam bit [7:0] OP_APB_READ     = 8'h11;
  localparam bit [7:0] OP_APB_BITS     = 8'h12;
  localparam bit [7:0] OP_APB_ERROR    = 8'h13;
  localparam bit [7:0] OP_WAIT_STATUS  = 8'h14;
  localparam bit [7:0] OP_SNAPSHOT     = 8'h15;
  localparam bit [7:0] OP_RELEASE      = 8'h20;
  localparam bit [7:0] OP_WAIT_BEAT    = 8'h21;
  localparam bit [7:0] OP_STALL        = 8'h22;
  localparam bit [7:0] OP_VALID_RATE   = 8'h23;
  localparam bit [7:0] OP_LINK_MODE    = 8'h24;
  localparam bit [7:0] OP_BLOCKED      = 8'h25;
  localparam bit [7:0] OP_WAIT_CLK     = 8'h30;
  localparam bit [7:0] OP_WAIT_PCLK    = 8'h31;
  localparam bit [7:0] OP_CORE_RESET   = 8'h32;
  localparam bit [7:0] OP_APB_RESET    = 8'h33;
  localparam bit [7:0] OP_DRAIN        = 8'h40;
  localparam bit [7:0] OP_CHECK_FRAMES = 8'h41;
  localparam bit [7:0] OP_NO_BUBBLE    = 8'h42;
  localparam bit [7:0] OP_FIGURE       = 8'h43;
  localparam bit [7:0] OP_LINK_QUIET   = 8'h44;
  localparam bit [7:0] OP_WAIT_SENT    = 8'h45;
  localparam bit [7:0] OP_STILL        = 8'h46;
  localparam bit [7:0] OP_STARVED      = 8'h47;
  localparam bit [7:0] OP_WAIT_LANES   = 8'h48;

  // REGISTERS
  localparam bit [11:0] ADDR_STATUS   = 12'h008;
  localparam bit [11:0] ADDR_SNAPSHOT = 12'h00C;
  localparam bit [11:0] ADDR_FRAMES   = 12'h018;
  localparam bit [11:0] ADDR_LANES    = 12'h100;

  localparam bit [31:0] STATUS_SNAP_BUSY   = 32'h2;
  localparam bit [31:0] STATUS_CORE_RESET  = 32'h4;
  localparam bit [31:0] STATUS_SNAP_VALID  = 32'h8;

  // Wait states are accepted only this many APB cycles after the APB reset
  // is released, while its synchronizer lets go.
  localparam int APB_RELEASE_CYCLES = 4;

  // CLOCKS
  real period_ns;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // apb_pclk edges never fall on clk edges
  initial begin
    #3.7;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // DUT
  logic          rst_n;
  logic          apb_presetn;
  logic [127:0]  rast_data = '0;
  logic          rast_valid = 1'b0;
  wire           rast_ready;
  wire  [63:0]   link_data;
  wire           link_valid;
  wire           link_frame_end;
  logic          link_ready = 1'b0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire  [19:0]   scan_out;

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

  // CASE FILES
  logic [63:0]  ops      [MAX_OPS];
  logic [127:0] beats    [MAX_BEATS];
  logic [63:0]  segments [MAX_SEGMENTS + 1];
  logic [63:0]  words0   [MAX_WORDS];
  logic [63:0]  words1   [MAX_WORDS];
  logic [63:0]  words2   [MAX_WORDS];
  logic [63:0]  words3   [MAX_WORDS];

  int segment_count;
  int segment_epoch [MAX_SEGMENTS];
  int segment_stripe[MAX_SEGMENTS];
  int segment_bytes [MAX_SEGMENTS];
  int segment_base  [MAX_SEGMENTS];           // first word in the lane's file
  int lane_segments [4][MAX_SEGMENTS];
  int lane_segment_count [4];

  string test_name;
  string case_dir;

  function automatic logic [63:0] expected_word(int lane, int index);
    case (lane)
      0: return words0[index];
      1: return words1[index];
      2: return words2[index];
      default: return words3[index];
    endcase
  endfunction

  // FAILURE
  // The verdict is printed from the final block, so that it stays the last
  // line even when a process runs on in the time step of the failure.
  bit failed = 1'b0;
  bit passed = 1'b0;

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t] ERROR %s: %s", $time, test_name, message);
      $finish;
    end
  endtask

  final begin
    if (passed && !failed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  // CRC-32
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] word);
    for (int i = 0; i < 8; i++)
      crc = crc32_byte(crc, word[8*i +: 8]);
    return crc;
  endfunction

  function automatic logic [31:0] crc32_check_value();
    string text = "123456789";
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc32_byte(crc, text[i]);
    return ~crc;
  endfunction

  // RANDOM
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  logic [31:0] beat_random = 32'h1234_5678;
  logic [31:0] link_random = 32'h9E37_79B9;

  // RESETS
  bit   core_reset_on = 1'b1;
  bit   apb_reset_on = 1'b1;
  int   core_reset_edges = -3;              // first edges after power-up may still be X
  int   apb_reset_edges = -3;
  int   apb_released_cycles = 0;
  int   clk_cycles = 0;
  int   core_released_cycles = 0;

  // RASTERIZER DRIVER
  int beat_next = 0;                          // next beat to offer
  int beat_limit = 0;                         // beats below this index may be offered
  int beat_restart = 0;                       // beat_next during a core reset
  int valid_percent = 100;

  always @(posedge clk) begin
    clk_cycles = clk_cycles + 1;
    if (core_reset_on) begin
      beat_next = beat_restart;
      rast_valid <= 1'b0;
    end else begin
      if (rast_valid && rast_ready === 1'b1)
        beat_next = beat_next + 1;
      beat_random = xorshift(beat_random);
      if (beat_next < beat_limit && (beat_random % 100) < valid_percent) begin
        rast_valid <= 1'b1;
        rast_data <= beats[beat_next];
      end else begin
        rast_valid <= 1'b0;
      end
    end
  end

  // LINK RECEIVER
  int link_mode = 1;                          // 0 low, 1 high, 2 random
  int link_percent = 100;

  int epoch = 0;
  int lane_cursor [4];                        // index into lane_segments
  int lane_offset [4];                        // bytes of the open segment received
  int rx_state = 0;                           // 0 header, 1 payload, 2 trailer
  logic [63:0] rx_header;
  int rx_lane;
  int rx_bytes;
  int rx_words;
  int rx_word_index;
  int rx_segment;
  logic [31:0] rx_crc;
  int frames_received = 0;
  int words_received = 0;
  int link_quiet_cycles = 0;

  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_frame_end;

  function automatic bit lane_done(int lane);
    int cursor = lane_cursor[lane];
    if (cursor >= lane_segment_count[lane])
      return 1'b1;
    return segment_epoch[lane_segments[lane][cursor]] != epoch;
  endfunction

  // segments of the lane completed in this epoch
  function automatic int segments_sent(int lane);
    int count = 0;
    for (int cursor = 0; cursor < lane_cursor[lane]; cursor++)
      if (segment_epoch[lane_segments[lane][cursor]] == epoch)
        count = count + 1;
    return count;
  endfunction

  task automatic receive_header(logic [63:0] word);
    int cursor;
    bit first;
    bit last;
    rx_header = word;
    rx_lane = int'(word[17:16]);
    rx_bytes = int'(word[32:24]);
    first = word[18];
    last = word[19];
    rx_words = (rx_bytes + 7) / 8;
    rx_word_index = 0;
    rx_crc = crc32_word(32'hFFFFFFFF, word);

    if (word[23:20] != 4'd0 || word[63:33] != 31'd0)
      fail($sformatf("header 0x%016h has reserved bits set", word));
    if (rx_bytes < 1 || rx_bytes > 256)
      fail($sformatf("header 0x%016h carries %0d payload bytes", word, rx_bytes));
    if (lane_done(rx_lane))
      fail($sformatf("lane %0d sends a frame (stripe %0d) after its last expected segment",
                     rx_lane, word[15:0]));

    cursor = lane_cursor[rx_lane];
    rx_segment = lane_segments[rx_lane][cursor];
    if (int'(word[15:0]) != segment_stripe[rx_segment])
      fail($sformatf("lane %0d frame has stripe number %0d, expected %0d",
                     rx_lane, word[15:0], segment_stripe[rx_segment]));
    if (first != (lane_offset[rx_lane] == 0))
      fail($sformatf("lane %0d stripe %0d: first flag %0d after %0d of %0d bytes",
                     rx_lane, word[15:0], first, lane_offset[rx_lane], segment_bytes[rx_segment]));
    if (lane_offset[rx_lane] + rx_bytes > segment_bytes[rx_segment])
      fail($sformatf("lane %0d stripe %0d: frame of %0d bytes runs past the segment end (%0d of %0d sent)",
                     rx_lane, word[15:0], rx_bytes, lane_offset[rx_lane], segment_bytes[rx_segment]));
    if (last != (lane_offset[rx_lane] + rx_bytes == segment_bytes[rx_segment]))
      fail($sformatf("lane %0d stripe %0d: last flag %0d with %0d of %0d bytes",
                     rx_lane, word[15:0], last, lane_offset[rx_lane] + rx_bytes,
                     segment_bytes[rx_segment]));
    if (!last && rx_bytes % 8 != 0)
      fail($sformatf("lane %0d stripe %0d: partial word in a frame that is not the last",
                     rx_lane, word[15:0]));
    rx_state = 1;
  endtask

  task automatic receive_payload(logic [63:0] word);
    int index;
    logic [63:0] expected;
    index = segment_base[rx_segment] + lane_offset[rx_lane] / 8 + rx_word_index;
    expected = expected_word(rx_lane, index);
    if (word !== expected)
      fail($sformatf("lane %0d stripe %0d byte %0d: payload 0x%016h, expected 0x%016h",
                     rx_lane, rx_header[15:0], lane_offset[rx_lane] + 8 * rx_word_index,
                     word, expected));
    rx_crc = crc32_word(rx_crc, word);
    rx_word_index = rx_word_index + 1;
    if (rx_word_index == rx_words)
      rx_state = 2;
  endtask

  task automatic receive_trailer(logic [63:0] word);
    if (word[63:32] != 32'd0 || word[31:0] != ~rx_crc)
      fail($sformatf("lane %0d stripe %0d: trailer 0x%016h, expected CRC 0x%08h",
                     rx_lane, rx_header[15:0], word, ~rx_crc));
    frames_received = frames_received + 1;
    lane_offset[rx_lane] = lane_offset[rx_lane] + rx_bytes;
    if (rx_header[19]) begin
      lane_offset[rx_lane] = 0;
      lane_cursor[rx_lane] = lane_cursor[rx_lane] + 1;
    end
    rx_state = 0;
  endtask

  always @(posedge clk) begin
    if (core_reset_on) begin
      if (core_reset_edges >= 1 && (rast_ready !== 1'b0 || link_valid !== 1'b0))
        fail($sformatf("rast_ready %b, link_valid %b during the core reset", rast_ready, link_valid));
      core_reset_edges = core_reset_edges + 1;
      rx_state = 0;
      held_valid = 1'b0;
    end else begin
      core_released_cycles = core_released_cycles + 1;
      if (core_released_cycles > 8 && $isunknown({rast_ready, link_valid}))
        fail($sformatf("rast_ready %b or link_valid %b unknown after reset", rast_ready, link_valid));
      if (link_valid === 1'b1 && $isunknown({link_data, link_frame_end}))
        fail("link_data or link_frame_end unknown with link_valid");

      if (held_valid && (link_valid !== 1'b1 || link_data !== held_data
                         || link_frame_end !== held_frame_end))
        fail($sformatf("link word 0x%016h changed or dropped while link_ready was low", held_data));

      if (link_valid === 1'b1 && link_ready) begin
        link_quiet_cycles = 0;
        words_received = words_received + 1;
        case (rx_state)
          0: begin
            if (link_frame_end !== 1'b0)
              fail("link_frame_end on a header word");
            receive_header(link_data);
          end
          1: begin
            if (link_frame_end !== 1'b0)
              fail($sformatf("link_frame_end on payload word %0d of %0d", rx_word_index, rx_words));
            receive_payload(link_data);
          end
          default: begin
            if (link_frame_end !== 1'b1)
              fail("no link_frame_end on the trailer word");
            receive_trailer(link_data);
          end
        endcase
      end else begin
        link_quiet_cycles = link_quiet_cycles + 1;
      end

      held_valid = link_valid === 1'b1 && !link_ready;
      held_data = link_data;
      held_frame_end = link_frame_end;
    end

    link_random = xorshift(link_random);
    case (link_mode)
      0: link_ready <= 1'b0;
      1: link_ready <= 1'b1;
      default: link_ready <= (link_random % 100) < link_percent;
    endcase
  end

  // LANE STATUS PORTS
  // The top leaves sts_idle unconnected, so the lane's own bench reads the
  // status ports of every lane instance directly. Only the lane design sets
  // BLIC_LANE_PORTS, because the top's bench must stay at the top's ports.
`ifdef BLIC_LANE_PORTS
  wire [3:0] lane_idle     = {dut.u_lane3.sts_idle, dut.u_lane2.sts_idle,
                              dut.u_lane1.sts_idle, dut.u_lane0.sts_idle};
  wire [3:0] lane_coding   = {dut.u_lane3.sts_coding, dut.u_lane2.sts_coding,
                              dut.u_lane1.sts_coding, dut.u_lane0.sts_coding};
  wire [3:0] lane_starved  = {dut.u_lane3.sts_starved, dut.u_lane2.sts_starved,
                              dut.u_lane1.sts_starved, dut.u_lane0.sts_starved};

  always @(posedge clk) begin
    if (core_reset_on) begin
      if (core_reset_edges >= 1 && {lane_idle, lane_coding, lane_starved} !== 12'd0)
        fail($sformatf("lane status ports idle %b, coding %b, starved %b during the core reset",
                       lane_idle, lane_coding, lane_starved));
    end else if (core_released_cycles > 8) begin
      if ($isunknown({lane_idle, lane_coding, lane_starved}))
        fail($sformatf("lane status ports unknown: idle %b, coding %b, starved %b",
                       lane_idle, lane_coding, lane_starved));
      if ((lane_idle & lane_coding) != 4'd0)
        fail($sformatf("sts_idle %b together with sts_coding %b", lane_idle, lane_coding));
      if ((lane_starved & ~lane_coding) != 4'd0)
        fail($sformatf("sts_starved %b outside sts_coding %b", lane_starved, lane_coding));
    end
  end

  // Called once the run has drained and every window has closed.
  task automatic check_lanes_idle();
    if (lane_idle !== 4'hF)
      fail($sformatf("sts_idle %b after the run has drained", lane_idle));
  endtask
`else
  task automatic check_lanes_idle();
  endtask
`endif

  // APB MONITOR
  always @(posedge apb_pclk) begin
    if (apb_reset_on) begin
      if (apb_reset_edges >= 1 && apb_pready !== 1'b0)
        fail($sformatf("apb_pready %b during the APB reset", apb_pready));
      apb_reset_edges = apb_reset_edges + 1;
      apb_released_cycles = 0;
    end else begin
      apb_released_cycles = apb_released_cycles + 1;
      if (apb_released_cycles > APB_RELEASE_CYCLES) begin
        if ($isunknown(apb_pready))
          fail("apb_pready unknown after reset");
        if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 32'd0)
          fail($sformatf("apb_prdata 0x%08h outside a read's access phase", apb_prdata));
      end
    end
  end

  // APB ACCESSES
  // Inputs change on the falling edge of apb_pclk, so that no edge ever sees
  // them change, and outputs are sampled on the rising edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits = 0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1)
        break;
      waits = waits + 1;
      if (apb_released_cycles > APB_RELEASE_CYCLES + 2 || waits > 16)
        fail($sformatf("APB %s of 0x%03h: wait state %0d (apb_pready %b)",
                       write ? "write" : "read", address, waits, apb_pready));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error) || (!write && $isunknown(read_data)))
      fail($sformatf("APB %s of 0x%03h: unknown pslverr %b or data 0x%08h",
                     write ? "write" : "read", address, error, read_data));
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("APB write of 0x%08h to 0x%03h: unexpected pslverr", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("APB read of 0x%03h: unexpected pslverr", address));
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit);
    logic [31:0] status;
    for (int tries = 0; ; tries++) begin
      apb_read(ADDR_STATUS, status);
      if ((status & mask) == value)
        break;
      if (tries >= limit)
        fail($sformatf("STATUS stays 0x%08h, waiting for 0x%08h under mask 0x%08h",
                       status, value, mask));
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // WATCHDOG
  int watchdog_cycles = 200000;

  always @(negedge clk) begin
    if (clk_cycles > watchdog_cycles)
      fail($sformatf("watchdog: %0d clk cycles without reaching the end of the case", clk_cycles));
  end

  // CASE LOADING
  task automatic load_case();
    int lane;
    int next_word [4];
    for (int i = 0; i < MAX_OPS; i++)
      ops[i] = '0;
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = '0;
    segments[0] = '1;

    $readmemh({case_dir, "/", test_name, "/ops.hex"}, ops);
    if (ops[0][63:56] != OP_CASE || int'(ops[0][55:32]) != CASE_FORMAT)
      fail($sformatf("%s/%s/ops.hex is missing or of another format", case_dir, test_name));
    watchdog_cycles = int'(ops[0][31:0]);

    $readmemh({case_dir, "/", test_name, "/beats.hex"}, beats);
    $readmemh({case_dir, "/", test_name, "/segments.hex"}, segments);
    $readmemh({case_dir, "/", test_name, "/lane0.hex"}, words0);
    $readmemh({case_dir, "/", test_name, "/lane1.hex"}, words1);
    $readmemh({case_dir, "/", test_name, "/lane2.hex"}, words2);
    $readmemh({case_dir, "/", test_name, "/lane3.hex"}, words3);
    if ($isunknown(segments[0]) || segments[0] > 64'(MAX_SEGMENTS))
      fail("segments.hex is missing or too long");

    segment_count = int'(segments[0]);
    for (lane = 0; lane < 4; lane++) begin
      lane_segment_count[lane] = 0;
      next_word[lane] = 0;
      lane_cursor[lane] = 0;
      lane_offset[lane] = 0;
    end
    for (int s = 0; s < segment_count; s++) begin
      segment_epoch[s] = int'(segments[s + 1][63:56]);
      lane = int'(segments[s + 1][49:48]);
      segment_stripe[s] = int'(segments[s + 1][47:32]);
      segment_bytes[s] = int'(segments[s + 1][31:0]);
      segment_base[s] = next_word[lane];
      next_word[lane] = next_word[lane] + (segment_bytes[s] + 7) / 8;
      lane_segments[lane][lane_segment_count[lane]] = s;
      lane_segment_count[lane] = lane_segment_count[lane] + 1;
      if (segment_bytes[s] < 1)
        fail($sformatf("segments.hex entry %0d is empty", s));
    end
    for (lane = 0; lane < 4; lane++)
      if (next_word[lane] > 0 && $isunknown(expected_word(lane, next_word[lane] - 1)))
        fail($sformatf("lane%0d.hex is shorter than segments.hex says", lane));
  endtask

  // Every lane moves to its first segment of the new epoch.
  task automatic start_epoch();
    for (int lane = 0; lane < 4; lane++)
      $display("[%0t] core reset at beat %0d: lane %0d has sent %0d segments and %0d bytes of the next",
               $time, beat_next, lane, lane_cursor[lane], lane_offset[lane]);
    epoch = epoch + 1;
    frames_received = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_offset[lane] = 0;
      while (lane_cursor[lane] < lane_segment_count[lane]
             && segment_epoch[lane_segments[lane][lane_cursor[lane]]] < epoch)
        lane_cursor[lane] = lane_cursor[lane] + 1;
    end
  endtask

  // COUNTER CHECKS
  task automatic read_lane_counters(int lane, output logic [31:0] decisions,
                                    output logic [31:0] coding, output logic [31:0] starved);
    logic [11:0] base = ADDR_LANES + 12'(16 * lane);
    apb_read(base, decisions);
    apb_read(base + 12'h4, coding);
    apb_read(base + 12'h8, starved);
  endtask

  task automatic print_figure(int kind);
    logic [31:0] decisions, coding, starved;
    real sum = 0.0;
    longint starved_sum = 0;
    for (int lane = 0; lane < 4; lane++) begin
      read_lane_counters(lane, decisions, coding, starved);
      $display("lane %0d: decisions %0d, coding cycles %0d, starved cycles %0d",
               lane, decisions, coding, starved);
      if (coding == 0 || coding < decisions)
        fail($sformatf("lane %0d: %0d coding cycles for %0d decisions", lane, coding, decisions));
      sum = sum + real'(decisions) / real'(coding);
      starved_sum = starved_sum + longint'(starved);
    end
    if (kind == 1)
      $display("FIGURE decisions_per_cycle %0.6f", sum);
    else
      $display("FIGURE starved_cycles %0d", starved_sum);
  endtask

  // With never_starved, every coding cycle must be a decision.
  task automatic check_no_bubble(logic [3:0] lanes, bit never_starved);
    logic [31:0] decisions, coding, starved;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane])
        continue;
      read_lane_counters(lane, decisions, coding, starved);
      if (coding != decisions + starved)
        fail($sformatf("lane %0d: %0d coding cycles, but %0d decisions and %0d starved cycles",
                       lane, coding, decisions, starved));
      if (never_starved && starved != 0)
        fail($sformatf("lane %0d: %0d starved cycles on a workload that never lets it wait",
                       lane, starved));
    end
  endtask

  // A hold of the rasterizer in mid-stripe, once a lane has caught up, keeps
  // its window open, so it counts at least that many starved cycles.
  task automatic check_starved(logic [3:0] lanes, int least);
    logic [31:0] decisions, coding, starved;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane])
        continue;
      read_lane_counters(lane, decisions, coding, starved);
      if (starved < least)
        fail($sformatf("lane %0d: %0d starved cycles, at least %0d expected from the hold in mid-stripe",
                       lane, starved, least));
    end
  endtask

  // Every coding window has closed once the run has drained, so a second
  // snapshot some cycles later must give the same counts.
  task automatic check_still(int cycles);
    logic [31:0] first_read [4][3];
    logic [31:0] decisions, coding, starved;
    for (int lane = 0; lane < 4; lane++)
      read_lane_counters(lane, first_read[lane][0], first_read[lane][1], first_read[lane][2]);
    wait_clk(cycles);
    apb_write(ADDR_SNAPSHOT, 32'h1);
    wait_status(STATUS_SNAP_BUSY | STATUS_SNAP_VALID, STATUS_SNAP_VALID, 64);
    for (int lane = 0; lane < 4; lane++) begin
      read_lane_counters(lane, decisions, coding, starved);
      if (decisions != first_read[lane][0] || coding != first_read[lane][1] || starved != first_read[lane][2])
        fail($sformatf("lane %0d counters move after the run: decisions %0d to %0d, coding %0d to %0d, starved %0d to %0d",
                       lane, first_read[lane][0], decisions, first_read[lane][1], coding,
                       first_read[lane][2], starved));
    end
    check_lanes_idle();
  endtask

  // The core synchronizer releases on the second clk edge after rst_n rises.
  // CORE_RESET must still read 1 in a read whose data is taken on the second
  // apb_pclk edge after that, and 0 in the next read.
  task automatic release_core_reset_timed();
    logic [31:0] status;
    core_released_cycles = 0;
    core_reset_on = 1'b0;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(posedge apb_pclk);
    apb_read(ADDR_STATUS, status);
    if ((status & STATUS_CORE_RESET) == 0)
      fail($sformatf("STATUS 0x%08h clears CORE_RESET before the second apb_pclk edge after the core release",
                     status));
    apb_read(ADDR_STATUS, status);
    if ((status & STATUS_CORE_RESET) != 0)
      fail($sformatf("STATUS 0x%08h still shows CORE_RESET three apb_pclk edges after the core release",
                     status));
  endtask

  // OPERATION LOOP
  task automatic run_case();
    logic [63:0] op;
    logic [7:0]  code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] data;
    bit error;
    int start;
    int stalled;
    int last_beat;

    for (int pc = 1; pc < MAX_OPS; pc++) begin
      op = ops[pc];
      code = op[63:56];
      a = op[55:32];
      b = op[31:0];
      case (code)
        OP_END: return;

        OP_APB_WRITE: apb_write(a[11:0], b);

        OP_APB_READ: begin
          apb_read(a[11:0], data);
          if (data !== b)
            fail($sformatf("read of 0x%03h gives 0x%08h, expected 0x%08h", a[11:0], data, b));
        end

        // b holds a 16-bit mask over a 16-bit value
        OP_APB_BITS: begin
          apb_read(a[11:0], data);
          if ((data & {16'd0, b[31:16]}) !== {16'd0, b[15:0]})
            fail($sformatf("read of 0x%03h gives 0x%08h, expected 0x%04h under mask 0x%04h",
                           a[11:0], data, b[15:0], b[31:16]));
        end

        OP_APB_ERROR: begin
          apb_access(a[12], a[11:0], b, data, error);
          if (!error || (!a[12] && data !== 32'd0))
            fail($sformatf("APB %s of 0x%03h during the core reset: pslverr %b, data 0x%08h",
                           a[12] ? "write" : "read", a[11:0], error, data));
        end

        OP_WAIT_STATUS: wait_status({16'd0, b[31:16]}, {16'd0, b[15:0]}, int'(a));

        OP_SNAPSHOT: begin
          apb_write(ADDR_SNAPSHOT, 32'h1);
          wait_status(STATUS_SNAP_BUSY | STATUS_SNAP_VALID, STATUS_SNAP_VALID, 64);
        end

        OP_RELEASE: beat_limit = int'(b);

        OP_WAIT_BEAT: begin
          start = clk_cycles;
          while (beat_next < int'(b)) begin
            @(negedge clk);
            if (clk_cycles - start > int'(a) * 64)
              fail($sformatf("beat %0d not accepted after %0d cycles (at beat %0d)",
                             b, clk_cycles - start, beat_next));
          end
        end

        OP_STALL: begin
          start = beat_next;
          wait_clk(int'(a));
          if (beat_next != start || beat_next != int'(b))
            fail($sformatf("rasterizer should stall at beat %0d for %0d cycles, went from %0d to %0d",
                           b, a, start, beat_next));
        end

        // Beats are pending, but none is taken for a cycles in a row.
        OP_BLOCKED: begin
          start = clk_cycles;
          stalled = 0;
          last_beat = beat_next;
          while (stalled < int'(a)) begin
            @(negedge clk);
            stalled = beat_next == last_beat && beat_next < beat_limit ? stalled + 1 : 0;
            last_beat = beat_next;
            if (clk_cycles - start > int'(b))
              fail($sformatf("no stall of %0d cycles within %0d cycles (at beat %0d of %0d)",
                             a, b, beat_next, beat_limit));
          end
        end

        OP_VALID_RATE: valid_percent = int'(b);

        OP_LINK_MODE: begin
          link_mode = int'(a);
          link_percent = int'(b);
        end

        OP_WAIT_CLK: wait_clk(int'(b));

        OP_WAIT_PCLK: repeat (int'(b)) @(posedge apb_pclk);

        // Resets change between edges, away from either clock.
        OP_CORE_RESET: begin
          @(negedge clk);
          #(period_ns / 4.0);
          if (b[0]) begin
            beat_restart = int'(a);
            beat_limit = int'(a);
            core_reset_edges = 0;
            core_reset_on = 1'b1;
            rst_n = 1'b0;
            start_epoch();
          end else if (b[1]) begin
            release_core_reset_timed();
          end else begin
            core_released_cycles = 0;
            core_reset_on = 1'b0;
            rst_n = 1'b1;
          end
        end

        OP_APB_RESET: begin
          @(negedge apb_pclk);
          #1.3;
          if (b[0]) begin
            apb_reset_edges = 0;
            apb_reset_on = 1'b1;
            apb_presetn = 1'b0;
          end else begin
            apb_reset_on = 1'b0;
            apb_presetn = 1'b1;
          end
        end

        OP_DRAIN: begin
          start = clk_cycles;
          forever begin
            @(negedge clk);
            if (beat_next == beat_limit && rx_state == 0
                && lane_done(0) && lane_done(1) && lane_done(2) && lane_done(3))
              break;
            if (clk_cycles - start > int'(b))
              fail($sformatf("not drained after %0d cycles: beat %0d of %0d, lane cursors %0d %0d %0d %0d",
                             b, beat_next, beat_limit, lane_cursor[0], lane_cursor[1],
                             lane_cursor[2], lane_cursor[3]));
          end
        end

        OP_WAIT_SENT: begin
          start = clk_cycles;
          forever begin
            @(negedge clk);
            if (segments_sent(0) >= int'(b) && segments_sent(1) >= int'(b)
                && segments_sent(2) >= int'(b) && segments_sent(3) >= int'(b))
              break;
            if (clk_cycles - start > int'(a) * 64)
              fail($sformatf("lanes have not sent %0d segments after %0d cycles (%0d %0d %0d %0d)",
                             b, clk_cycles - start, segments_sent(0), segments_sent(1),
                             segments_sent(2), segments_sent(3)));
          end
        end

        // b holds each lane's segment count in its own byte
        OP_WAIT_LANES: begin
          start = clk_cycles;
          forever begin
            @(negedge clk);
            if (segments_sent(0) >= int'(b[7:0]) && segments_sent(1) >= int'(b[15:8])
                && segments_sent(2) >= int'(b[23:16]) && segments_sent(3) >= int'(b[31:24]))
              break;
            if (clk_cycles - start > int'(a) * 64)
              fail($sformatf("lanes have not sent %0d %0d %0d %0d segments after %0d cycles (%0d %0d %0d %0d)",
                             b[7:0], b[15:8], b[23:16], b[31:24], clk_cycles - start, segments_sent(0),
                             segments_sent(1), segments_sent(2), segments_sent(3)));
          end
        end

        OP_LINK_QUIET: begin
          wait_clk(int'(b));
          if (link_quiet_cycles < int'(b))
            fail($sformatf("link words after the last expected frame"));
        end

        OP_CHECK_FRAMES: begin
          apb_read(ADDR_FRAMES, data);
          if (data != frames_received)
            fail($sformatf("FRAMES reads %0d, the link carried %0d", data, frames_received));
        end

        OP_NO_BUBBLE: check_no_bubble(a[3:0], b[0]);

        OP_STILL: check_still(int'(b));

        OP_STARVED: check_starved(a[3:0], int'(b));

        OP_FIGURE: print_figure(int'(a));

        default: fail($sformatf("unknown operation 0x%016h at %0d", op, pc));
      endcase
    end
    fail("operation list has no end");
  endtask

  // MAIN
  // Both resets fall before the first clock edge, so the synchronizers see
  // an edge of their asynchronous reset even from a random start state.
  initial begin
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #0.1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";

    if (crc32_check_value() != 32'hCBF43926)
      fail("CRC-32 check value of \"123456789\" is wrong");
    load_case();

    // power-up reset of both domains
    repeat (24) @(negedge clk);
    #(period_ns / 4.0);
    core_released_cycles = 0;
    core_reset_on = 1'b0;
    rst_n = 1'b1;
    @(negedge apb_pclk);
    #1.3;
    apb_reset_on = 1'b0;
    apb_presetn = 1'b1;

    run_case();
    $display("%s: %0d clk cycles, %0d frames in the last epoch, %0d link words",
             test_name, clk_cycles, frames_received, words_received);
    passed = 1'b1;
    $finish;
  end

endmodule
