// Unit testbench of the framer and CRC with four byte buffers.
module blic_framer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] code_data = '0;
  logic [3:0]   code_valid = '0;
  logic [15:0]  code_bytes = '0;
  logic [3:0]   code_end = '0;
  logic [3:0]   code_hold;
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
  logic [63:0]  link_data;
  logic         link_valid;
  logic         link_frame_end;
  logic         link_ready = 1'b0;
  logic         frame_sent;

  always #5 clk = !clk;

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    blic_byte_buffer u_buf (
      .clk           (clk),
      .rst_n         (rst_n),
      .code_data     (code_data[64*k +: 64]),
      .code_valid    (code_valid[k]),
      .code_bytes    (code_bytes[4*k +: 4]),
      .code_end      (code_end[k]),
      .code_hold     (code_hold[k]),
      .write_valid   (write_valid[k]),
      .write_bytes   (write_bytes[4*k +: 4]),
      .words_ready   (words_ready[9*k +: 9]),
      .request_index (request_index[8*k +: 8]),
      .end_valid     (end_valid[k]),
      .end_index     (end_index[8*k +: 8]),
      .end_bytes     (end_bytes[4*k +: 4]),
      .read_request  (read_request[k]),
      .read_data     (read_data[64*k +: 64]),
      .read_valid    (read_valid[k])
    );
  end

  blic_framer dut (.*);

  // STATE OF THE BENCH
  int errors = 0;
  int edge_count = 0;
  int ready_percent = 100;
  int send_gap [4] = '{3, 5, 8, 40};
  int segment_bytes_max = 600;
  logic sending = 1'b0;

  byte sent_bytes     [4][$];             // every segment byte, in order
  int  segment_length [4][$];
  byte link_bytes     [4][$];
  int  link_segments  [4];
  int  frames = 0;
  int  frames_counted = 0;
  int  words_on_link = 0;
  int  busy_cycles = 0;
  int  full_frames = 0;
  int  link_file;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR at edge %0d: %s", edge_count, what);
    end
  endtask

  // Reference CRC-32, IEEE 802.3, bytes low first
  function automatic logic [31:0] crc_bytes(input logic [31:0] crc, input logic [63:0] word, input int count);
    for (int n = 0; n < count; n++) begin
      crc = crc ^ 32'(word[8*n +: 8]);
      for (int bit_number = 0; bit_number < 8; bit_number++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
    end
    return crc;
  endfunction

  // LANES
  // Each lane packs random segments into code words and honours code_hold
  // with up to eight late words.
  int  lane_left   [4];
  int  late_budget [4];
  int  last_end    [4];
  int  hold_edge   [4];
  logic [3:0] hold_seen = '0;

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic send;
      code_valid[k] <= 1'b0;
      send = rst_n && (sending || (lane_left[k] != 0)) && ($urandom_range(0, send_gap[k]) == 0);
      if (send && (lane_left[k] == 0)) begin
        // A new segment only well after the last end
        send = edge_count - last_end[k] >= 40;
        if (send) begin
          lane_left[k] = $urandom_range(1, segment_bytes_max);
          segment_length[k].push_back(lane_left[k]);
        end
      end
      // Late words are the decisions already in the lane's pipeline
      if (send && hold_seen[k]) begin
        send = (late_budget[k] > 0) && (edge_count - hold_edge[k] < 12);
        if (send) begin
          late_budget[k]--;
        end
      end
      if (send) begin
        logic [63:0] data;
        int count;
        count = (lane_left[k] > 8) ? 8 : lane_left[k];
        data = '0;
        for (int n = 0; n < count; n++) begin
          data[8*n +: 8] = 8'($urandom);
          sent_bytes[k].push_back(data[8*n +: 8]);
        end
        lane_left[k] -= count;
        code_valid[k]          <= 1'b1;
        code_data[64*k +: 64]  <= data;
        code_bytes[4*k +: 4]   <= 4'(count);
        code_end[k]            <= lane_left[k] == 0;
        if (lane_left[k] == 0) begin
          last_end[k] = edge_count;
        end
      end
    end
  end

  // LINK RECEIVER
  logic [63:0] held_data;
  logic        held_end;
  logic        held = 1'b0;
  int          frame_position = 0;
  int          frame_words = 0;
  int          frame_lane = 0;
  int          frame_bytes = 0;
  logic        frame_first;
  logic        frame_last;
  logic [31:0] frame_crc;
  logic [15:0] stripe_expected [4] = '{0, 0, 0, 0};
  logic [3:0]  segment_open = '0;

  always @(negedge clk) begin
    link_ready <= $urandom_range(1, 100) <= ready_percent;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    for (int k = 0; k < 4; k++) begin
      if (code_hold[k] && !hold_seen[k]) begin
        late_budget[k] = $urandom_range(0, 8);
        hold_edge[k] = edge_count;
      end
    end
    hold_seen <= code_hold;
    if (frame_sent) begin
      frames_counted++;
    end

    // Words hold while the link is not ready
    if (held && (!link_valid || (link_data != held_data) || (link_frame_end != held_end))) begin
      fail("link word changed while link_ready was low");
    end
    held = link_valid && !link_ready;
    held_data = link_data;
    held_end = link_frame_end;
    if (link_valid && link_ready) begin
      busy_cycles++;
    end

    if (rst_n && link_valid && link_ready) begin
      words_on_link++;
      if (link_file != 0) begin
        $fdisplay(link_file, "%016h %0d", link_data, link_frame_end);
      end
      if (frame_position == 0) begin
        // Header
        frame_lane  = int'(link_data[17:16]);
        frame_first = link_data[18];
        frame_last  = link_data[19];
        frame_bytes = int'(link_data[32:24]);
        frame_words = (frame_bytes + 7) / 8;
        frame_crc   = crc_bytes(32'hFFFFFFFF, link_data, 8);
        if ((link_data[23:20] != 4'd0) || (link_data[63:33] != '0)) begin
          fail($sformatf("header %h has bits outside its fields", link_data));
        end
        if ((frame_bytes < 1) || (frame_bytes > 256)) begin
          fail($sformatf("header with %0d payload bytes", frame_bytes));
        end
        if (!frame_last && (frame_bytes % 8 != 0)) begin
          fail("a partial word in a frame that does not end its segment");
        end
        if (link_data[15:0] != stripe_expected[frame_lane]) begin
          fail($sformatf("lane %0d stripe number %0d, expected %0d", frame_lane,
                         link_data[15:0], stripe_expected[frame_lane]));
        end
        if (frame_first == segment_open[frame_lane]) begin
          fail($sformatf("lane %0d first flag %b out of order", frame_lane, frame_first));
        end
        segment_open[frame_lane] = !frame_last;
        if (frame_bytes == 256) begin
          full_frames++;
        end
        if (link_frame_end) begin
          fail("frame end on a header");
        end
        frame_position = 1;
      end else if (frame_position <= frame_words) begin
        // Payload
        int count;
        count = (frame_position == frame_words) ? frame_bytes - 8 * (frame_words - 1) : 8;
        frame_crc = crc_bytes(frame_crc, link_data, 8);
        for (int n = 0; n < count; n++) begin
          link_bytes[frame_lane].push_back(link_data[8*n +: 8]);
        end
        for (int n = count; n < 8; n++) begin
          if (link_data[8*n +: 8] != 8'd0) begin
            fail("high bytes of a partial word are not zero");
          end
        end
        if (link_frame_end) begin
          fail("frame end on a payload word");
        end
        frame_position++;
      end else begin
        // Trailer
        if (!link_frame_end) begin
          fail("trailer without frame end");
        end
        if (link_data != {32'd0, ~frame_crc}) begin
          fail($sformatf("trailer %h, expected CRC %h", link_data, ~frame_crc));
        end
        if (frame_last) begin
          stripe_expected[frame_lane]++;
          link_segments[frame_lane]++;
        end
        frames++;
        frame_position = 0;
      end
    end
  end

  // SEQUENCE
  initial begin
    string path;
    // Link words and sent segments are written only where a file is named
    link_file = 0;
    if ($value$plusargs("link=%s", path)) begin
      link_file = $fopen(path, "w");
    end

    // The reference CRC itself: "123456789" gives 0xCBF43926
    if (~crc_bytes(crc_bytes(32'hFFFFFFFF, 64'h3837363534333231, 8), 64'h39, 1) != 32'hCBF43926) begin
      fail("reference CRC misses the check value");
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    sending = 1'b1;

    // Link always ready
    repeat (6000) @(posedge clk);

    // Link stalls, buffers fill and lanes hold
    ready_percent = 30;
    send_gap = '{1, 1, 2, 3};
    repeat (6000) @(posedge clk);

    // Short segments at a slow link
    segment_bytes_max = 12;
    ready_percent = 60;
    repeat (4000) @(posedge clk);

    // Drain
    sending = 1'b0;
    ready_percent = 100;
    repeat (3000) @(posedge clk);

    for (int k = 0; k < 4; k++) begin
      if (segment_open[k]) begin
        fail($sformatf("lane %0d segment still open", k));
      end
      if (link_bytes[k].size() != sent_bytes[k].size()) begin
        fail($sformatf("lane %0d sent %0d bytes, link carried %0d", k, sent_bytes[k].size(),
                       link_bytes[k].size()));
      end else begin
        for (int n = 0; n < sent_bytes[k].size(); n++) begin
          if (link_bytes[k][n] != sent_bytes[k][n]) begin
            fail($sformatf("lane %0d byte %0d differs", k, n));
            break;
          end
        end
      end
      if (link_segments[k] != segment_length[k].size()) begin
        fail($sformatf("lane %0d sent %0d segments, link ended %0d", k, segment_length[k].size(),
                       link_segments[k]));
      end
    end
    if (frames_counted != frames) begin
      fail($sformatf("frame_sent counted %0d of %0d frames", frames_counted, frames));
    end
    if (full_frames == 0) begin
      fail("no frame of 32 words");
    end

    $display("%0d frames (%0d of 32 words), %0d link words, segments %0d %0d %0d %0d",
             frames, full_frames, words_on_link, link_segments[0], link_segments[1],
             link_segments[2], link_segments[3]);
    if (link_file != 0) begin
      $fclose(link_file);
      link_file = 0;
    end

    // Sent segments for the reference model's check, one line each
    if ($value$plusargs("segments=%s", path)) begin
      link_file = $fopen(path, "w");
    end
    for (int k = 0; (k < 4) && (link_file != 0); k++) begin
      int position;
      position = 0;
      foreach (segment_length[k][n]) begin
        $fwrite(link_file, "%0d ", k);
        for (int m = 0; m < segment_length[k][n]; m++) begin
          $fwrite(link_file, "%02h", sent_bytes[k][position + m]);
        end
        $fwrite(link_file, "\n");
        position += segment_length[k][n];
      end
    end
    if (link_file != 0) begin
      $fclose(link_file);
    end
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
    #400us;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
