// Unit testbench of the MQ coder, context store and byte packer.
`timescale 1ns / 1ps

module mq_coder_tb;

  parameter int CONTEXTS = 256;
  localparam int MAX_LINES = 1 << 18;
  localparam int MAX_BYTES = 1 << 18;
  localparam int MAX_SEGMENTS = 4096;
  localparam int WATCHDOG = 2_000_000;

  // STIMULUS FIELDS
  localparam int RESET_BIT = 14;
  localparam int WAIT_LOAD_BIT = 15;
  localparam int CHECK_VALID_BIT = 16;
  localparam int EXPECT_VALID_BIT = 17;
  localparam int END_BIT = 19;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = !clk;

  // DUT
  logic        dec_valid = 1'b0;
  logic [7:0]  dec_ctx = 8'd0;
  logic        dec_bit = 1'b0;
  logic        dec_first = 1'b0;
  logic        dec_last = 1'b0;
  logic        dec_keep = 1'b0;
  logic        load_req = 1'b0;
  logic        load_busy;
  logic        ctx_valid;
  logic [1:0]  out_count;
  logic [7:0]  out_byte0;
  logic [7:0]  out_byte1;
  logic        out_end;
  logic        decision_done;
  logic        coder_busy;
  logic [63:0] code_data;
  logic        code_valid;
  logic [3:0]  code_bytes;
  logic        code_end;
  logic        packer_busy;

  blic_mq_coder #(
    .CONTEXTS (CONTEXTS)
  ) u_coder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .dec_valid     (dec_valid),
    .dec_ctx       (dec_ctx),
    .dec_bit       (dec_bit),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_keep      (dec_keep),
    .load_req      (load_req),
    .load_busy     (load_busy),
    .ctx_valid     (ctx_valid),
    .out_count     (out_count),
    .out_byte0     (out_byte0),
    .out_byte1     (out_byte1),
    .out_end       (out_end),
    .decision_done (decision_done),
    .coder_busy    (coder_busy)
  );

  blic_byte_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_count    (out_count),
    .in_byte0    (out_byte0),
    .in_byte1    (out_byte1),
    .in_end      (out_end),
    .code_data   (code_data),
    .code_valid  (code_valid),
    .code_bytes  (code_bytes),
    .code_end    (code_end),
    .packer_busy (packer_busy)
  );

  // VECTORS
  logic [19:0] stimulus [MAX_LINES];
  logic [7:0]  expected [MAX_BYTES];
  logic [19:0] lengths [MAX_SEGMENTS];
  string       folder;

  int errors = 0;
  int cycle = 0;
  int line = 0;
  int segment = 0;
  int segment_base = 0;
  int segment_fill = 0;
  int segments_expected = 0;
  int decisions = 0;
  int done_seen = 0;
  bit finished = 1'b0;
  bit waiting_load = 1'b0;
  bit in_reset = 1'b1;

  logic [7:0] received [MAX_BYTES];

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/mq";
    end
    $readmemh({folder, "/stim.hex"}, stimulus);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/segments.hex"}, lengths);
    while (segments_expected < MAX_SEGMENTS && lengths[segments_expected] !== 20'hFFFFF) begin
      segments_expected++;
    end
    if (segments_expected == 0 || $isunknown(stimulus[0])) begin
      $display("no vectors in %s", folder);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // DRIVE
  // Inputs change on the rising edge like the registers of the context
  // former. A load request holds the next line until load_busy falls.
  always @(posedge clk) begin
    logic [19:0] word;

    cycle <= cycle + 1;
    load_req <= 1'b0;

    if (finished) begin
      dec_valid <= 1'b0;
    end else if (waiting_load) begin
      dec_valid <= 1'b0;
      if (!load_busy) begin
        waiting_load <= 1'b0;
      end
    end else begin
      word = stimulus[line];
      line <= line + 1;
      if (word[END_BIT]) begin
        finished  <= 1'b1;
        dec_valid <= 1'b0;
      end else begin
        rst_n     <= !word[RESET_BIT];
        dec_ctx   <= word[7:0];
        dec_bit   <= word[8];
        dec_first <= word[9];
        dec_last  <= word[10];
        dec_keep  <= word[11];
        dec_valid <= word[12] && !word[RESET_BIT];
        if (word[WAIT_LOAD_BIT]) begin
          if (ctx_valid !== 1'b1) begin
            $display("cycle %0d: load requested without valid stored states", cycle);
            errors++;
          end
          load_req     <= 1'b1;
          waiting_load <= 1'b1;
        end
        if (word[CHECK_VALID_BIT] && (ctx_valid !== word[EXPECT_VALID_BIT])) begin
          $display("cycle %0d: ctx_valid is %b, expected %b", cycle, ctx_valid, word[EXPECT_VALID_BIT]);
          errors++;
        end
      end
    end
  end

  // DECISION TIMING
  // decision_done must be high in the cycle after the second edge that
  // follows the edge loading dec_valid. Here dec_valid is sampled one edge
  // after it loaded, so the check looks two edges back.
  logic [1:0] valid_history = 2'b00;

  always @(posedge clk) begin
    valid_history <= {valid_history[0], dec_valid && rst_n};
    if (rst_n && !in_reset) begin
      if (decision_done !== valid_history[1]) begin
        if (errors < 20) begin
          $display("cycle %0d: decision_done %b, expected %b", cycle, decision_done, valid_history[1]);
        end
        errors++;
      end
      if (decision_done === 1'b1) begin
        done_seen++;
      end
    end
    in_reset <= !rst_n;
    if (rst_n && dec_valid) begin
      decisions++;
    end
  end

  // NO UNKNOWN CONTROL OUTPUT AFTER RESET
  always @(posedge clk) begin
    if (rst_n && !in_reset) begin
      if ($isunknown({decision_done, coder_busy, load_busy, ctx_valid, out_count, out_end,
                      code_valid, code_end, packer_busy})) begin
        if (errors < 20) begin
          $display("cycle %0d: unknown control output", cycle);
        end
        errors++;
      end
    end
  end

  // SEGMENTS
  always @(posedge clk) begin
    if (rst_n && !in_reset && code_valid) begin
      if (!code_end && code_bytes != 4'd8 || code_bytes == 4'd0 || code_bytes > 4'd8) begin
        $display("cycle %0d: word with %0d bytes, end %b", cycle, code_bytes, code_end);
        errors++;
      end
      for (int k = 0; k < int'(code_bytes) && k < 8; k++) begin
        received[segment_fill + k] = code_data[8*k +: 8];
      end
      segment_fill = segment_fill + int'(code_bytes);
      if (code_end) begin
        if (segment >= segments_expected) begin
          $display("cycle %0d: segment %0d was not expected", cycle, segment);
          errors++;
        end else begin
          if (segment_fill != int'(lengths[segment])) begin
            $display("cycle %0d: segment %0d has %0d bytes, expected %0d",
                     cycle, segment, segment_fill, lengths[segment]);
            errors++;
          end
          for (int k = 0; k < segment_fill && k < int'(lengths[segment]); k++) begin
            if (received[k] !== expected[segment_base + k]) begin
              if (errors < 20) begin
                $display("cycle %0d: segment %0d byte %0d is %02x, expected %02x",
                         cycle, segment, k, received[k], expected[segment_base + k]);
              end
              errors++;
            end
          end
          segment_base = segment_base + int'(lengths[segment]);
        end
        segment++;
        segment_fill = 0;
      end
    end
  end

  // END AND WATCHDOG
  always @(posedge clk) begin
    if (finished && rst_n && !coder_busy && !packer_busy && !dec_valid && !code_valid) begin
      if (segment != segments_expected) begin
        $display("%0d segments received, %0d expected", segment, segments_expected);
        errors++;
      end
      if (done_seen != decisions) begin
        $display("%0d decisions sent, %0d reported done", decisions, done_seen);
        errors++;
      end
      $display("cycles %0d, decisions %0d, segments %0d, errors %0d", cycle, decisions, segment, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
    if (cycle > WATCHDOG) begin
      $display("watchdog after %0d cycles at line %0d", cycle, line);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
