// Unit testbench of one byte buffer: order, clashes, segment ends and hold.
module blic_byte_buffer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] code_data = '0;
  logic        code_valid = 1'b0;
  logic [3:0]  code_bytes = '0;
  logic        code_end = 1'b0;
  logic        code_hold;
  logic        write_valid;
  logic [3:0]  write_bytes;
  logic [8:0]  words_ready;
  logic [7:0]  request_index;
  logic        end_valid;
  logic [7:0]  end_index;
  logic [3:0]  end_bytes;
  logic        read_request = 1'b0;
  logic [63:0] read_data;
  logic        read_valid;

  always #5 clk = !clk;

  blic_byte_buffer dut (.*);

  // STATE OF THE BENCH
  int errors = 0;
  int edge_count = 0;
  int send_gap = 3;                       // 0 sends every cycle
  int request_percent = 100;
  int segment_words = 6;                  // longest segment, in words
  int late_budget = 0;
  int hold_edge = 0;
  logic hold_seen = 1'b0;
  logic out_of_reset = 1'b0;

  // Words sent by the lane, in order
  logic [63:0] word_data  [$];
  logic [3:0]  word_bytes [$];
  logic        word_end   [$];
  int          sent = 0;
  int          segment_left = 0;
  int          last_end_edge = 0;

  int written = 0;                        // words that reached the SRAM
  int requested = 0;
  int returned = 0;
  int ends_pushed = 0;
  int ends_popped = 0;
  int written_before = 0;
  int pushed_before = 0;
  int popped_before = 0;
  int clashes = 0;
  int hold_cycles = 0;
  int max_queue = 0;
  int max_stored = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR at edge %0d: %s", edge_count, what);
    end
  endtask

  // CHECKS AT EACH EDGE
  always @(posedge clk) begin
    int stored;
    int queued;
    edge_count <= edge_count + 1;
    out_of_reset <= rst_n;

    if (rst_n) begin
      // Occupancy and queue after the previous edge, from the ports alone
      stored = written_before - (returned + int'(read_valid));
      queued = pushed_before - popped_before;
      if (stored > max_stored) begin
        max_stored = stored;
      end
      if (queued > max_queue) begin
        max_queue = queued;
      end
      if (out_of_reset && (code_hold != ((stored > 240) || (queued > 6)))) begin
        fail($sformatf("code_hold %b with %0d words stored and %0d ends queued", code_hold, stored, queued));
      end
      if (code_hold) begin
        hold_cycles++;
      end

      // Write into the SRAM
      if (write_valid) begin
        if (write_bytes != word_bytes[written]) begin
          fail("write_bytes differs from the word sent");
        end
        if (word_end[written]) begin
          ends_pushed++;
        end
        if (requested - returned > 0) begin
          clashes++;
        end
        written++;
      end

      // Read data in the cycle after the read
      if (read_valid) begin
        if (read_data !== word_data[returned]) begin
          fail($sformatf("word %0d read as %h, written %h", returned, read_data, word_data[returned]));
        end
        returned++;
      end

      // Request of the next word, with the queue head in front of it
      if (read_request) begin
        int next_end;
        if (requested >= written - int'(write_valid)) begin
          fail("request with no word ready");
        end
        if (request_index != 8'(requested)) begin
          fail($sformatf("request_index %0d, expected %0d", request_index, requested % 256));
        end
        next_end = requested;
        while ((next_end < sent) && !word_end[next_end]) begin
          next_end++;
        end
        if (next_end < written - int'(write_valid)) begin
          if (!end_valid || (end_index != 8'(next_end)) || (end_bytes != word_bytes[next_end])) begin
            fail($sformatf("queue head %b/%0d/%0d, expected the end at word %0d", end_valid,
                           end_index, end_bytes, next_end));
          end
        end else if (end_valid) begin
          fail("queue head set with no written end ahead");
        end
        if (word_end[requested]) begin
          ends_popped++;
        end
        requested++;
      end
      written_before = written;
      pushed_before = ends_pushed;
      popped_before = ends_popped;
    end

    // Lane: at most eight words after the first edge that samples the hold
    if (code_hold && !hold_seen) begin
      late_budget = $urandom_range(0, 8);
      hold_edge = edge_count;
    end
    hold_seen <= code_hold;
  end

  // LANE
  always @(negedge clk) begin
    logic send;
    code_valid <= 1'b0;
    send = rst_n && ((send_gap == 0) || ($urandom_range(0, send_gap) == 0));
    // Late words are the decisions already in the lane's pipeline
    if (send && hold_seen) begin
      send = (late_budget > 0) && (edge_count - hold_edge < 12);
      if (send) begin
        late_budget--;
      end
    end
    if (send) begin
      logic [63:0] data;
      logic [3:0]  bytes;
      logic        last;
      if (segment_left == 0) begin
        segment_left = $urandom_range(1, segment_words);
      end
      if (segment_left > 1) begin
        segment_left--;
      end
      // A segment lasts a stripe, so ends come far apart
      last = (segment_left == 1) && (edge_count - last_end_edge >= 40);
      if (last) begin
        segment_left = 0;
        last_end_edge = edge_count;
      end
      data  = {$urandom, $urandom};
      bytes = last ? 4'($urandom_range(1, 8)) : 4'd8;
      code_valid <= 1'b1;
      code_data  <= data;
      code_bytes <= bytes;
      code_end   <= last;
      word_data.push_back(data);
      word_bytes.push_back(bytes);
      word_end.push_back(last);
      sent++;
    end
  end

  // READER
  always @(negedge clk) begin
    read_request <= 1'b0;
    // At most six reads in flight, as the framer keeps
    if (rst_n && (words_ready != 9'd0) && (requested - returned < 6)
        && ($urandom_range(1, 100) <= request_percent)) begin
      read_request <= 1'b1;
    end
  end

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Steady flow, a write every few cycles
    repeat (2000) @(posedge clk);

    // Writes every cycle against a reader that takes all it can
    send_gap = 0;
    repeat (2000) @(posedge clk);

    // Reader stopped: the buffer fills up to the hold
    request_percent = 0;
    repeat (600) @(posedge clk);
    if (max_stored <= 240) begin
      fail($sformatf("the buffer never passed 240 words (%0d)", max_stored));
    end
    request_percent = 50;
    repeat (2000) @(posedge clk);

    // Short segments with the reader stopped fill the queue
    segment_words = 1;
    send_gap = 8;
    request_percent = 0;
    repeat (500) @(posedge clk);
    if (max_queue < 7) begin
      fail($sformatf("the segment-end queue never reached 7 entries (%0d)", max_queue));
    end
    request_percent = 100;
    repeat (1000) @(posedge clk);

    // Drain
    send_gap = 1000000;
    repeat (400) @(posedge clk);
    if (returned != sent) begin
      fail($sformatf("%0d words sent, %0d read back", sent, returned));
    end

    $display("%0d words, %0d clashes, %0d hold cycles, %0d stored at most, %0d ends queued at most",
             sent, clashes, hold_cycles, max_stored, max_queue);
    if (clashes == 0) begin
      fail("no write met a waiting read");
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
    #200us;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
