// Unit testbench of the lane: model stripes in, decisions and code words checked.
`timescale 1ns / 1ps

module lane_tb #(
  parameter int CONTEXTS = 256
);

  localparam int MAX_STRIPES   = 64;
  localparam int MAX_WORDS     = 65536;
  localparam int MAX_DECISIONS = 1048576;
  localparam int MAX_CODE      = 65536;
  localparam int FIELDS        = 8;
  localparam int STALL_LIMIT   = 20000;

  // Stripe fields, as written by make_vectors.py
  localparam int F_ROWS      = 0;
  localparam int F_ENABLE    = 1;
  localparam int F_KEEP      = 2;
  localparam int F_START     = 3;
  localparam int F_GAP       = 4;
  localparam int F_NO_BUBBLE = 5;
  localparam int F_COUNT     = 6;
  localparam int F_CODE      = 7;

  // Stripe start modes
  localparam int CUT         = 3;
  localparam int SHORT_RESET = 4;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = !clk;

  // DUT
  logic [31:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_last = 1'b0;
  logic        pix_credit;
  logic        ctl_enable = 1'b0;
  logic        ctl_ctx_keep = 1'b0;
  logic [63:0] code_data;
  logic        code_valid;
  logic [3:0]  code_bytes;
  logic        code_end;
  logic        code_hold = 1'b0;
  logic        sts_decision;
  logic        sts_coding;
  logic        sts_starved;
  logic        sts_idle;
  logic [3:0]  scan_out;

  blic_lane #(
    .CONTEXTS (CONTEXTS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_last     (pix_last),
    .pix_credit   (pix_credit),
    .ctl_enable   (ctl_enable),
    .ctl_ctx_keep (ctl_ctx_keep),
    .code_data    (code_data),
    .code_valid   (code_valid),
    .code_bytes   (code_bytes),
    .code_end     (code_end),
    .code_hold    (code_hold),
    .sts_decision (sts_decision),
    .sts_coding   (sts_coding),
    .sts_starved  (sts_starved),
    .sts_idle     (sts_idle),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // VECTORS
  logic [31:0] fields    [MAX_STRIPES * FIELDS];
  logic [31:0] words     [MAX_WORDS];
  logic [10:0] decisions [MAX_DECISIONS];
  logic [68:0] code      [MAX_CODE];

  string vectors;
  int    stripe_count;
  int    decision_total;
  int    code_total;
  int    lag;
  int    hold_percent;
  int    reserve;
  int    seed;
  bit    check_code;
  int    errors;

  function automatic int field(int stripe, int index);
    return int'(fields[stripe * FIELDS + index]);
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/lane/vectors";
    end
    if (!$value$plusargs("lag=%d", lag)) begin
      lag = 2;
    end
    if (!$value$plusargs("hold=%d", hold_percent)) begin
      hold_percent = 0;
    end
    if (!$value$plusargs("reserve=%d", reserve)) begin
      reserve = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    check_code = $test$plusargs("check_code");
    for (int i = 0; i < MAX_STRIPES * FIELDS; i++) begin
      fields[i] = 32'hFFFF_FFFF;
    end
    $readmemh({vectors, "/stripes.hex"}, fields);
    $readmemh({vectors, "/words.hex"}, words);
    $readmemh({vectors, "/decisions.hex"}, decisions);
    $readmemh({vectors, "/code.hex"}, code);
    stripe_count   = 0;
    decision_total = 0;
    code_total     = 0;
    while (stripe_count < MAX_STRIPES && fields[stripe_count * FIELDS] != 32'hFFFF_FFFF) begin
      decision_total += field(stripe_count, F_COUNT);
      code_total     += field(stripe_count, F_CODE);
      stripe_count++;
    end
    $display("lane_tb: %0d stripes, %0d decisions, %0d code words, credit lag %0d, reserve %0d, hold %0d%%",
             stripe_count, decision_total, code_total, lag, reserve, hold_percent);
    if (stripe_count == 0) begin
      $display("lane_tb: no vectors in %s", vectors);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // EDGE COUNT
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // CREDITS
  // The distributor counts pulses after a lag of its own and sends against them.
  logic [15:0] credit_pipe = '0;
  int          credits = 0;
  bit          sent_now;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_pipe <= '0;
      credits     <= 0;
    end else begin
      credit_pipe <= {credit_pipe[14:0], pix_credit};
      credits     <= credits + ((lag == 0) ? int'(pix_credit) : int'(credit_pipe[lag-1]))
                             - int'(sent_now);
    end
  end

  // DRIVER
  int decisions_seen = 0;
  int code_seen      = 0;
  int load_edge      = -1;
  int latency_stripe = -1;
  int resets         = 0;
  int short_resets   = 0;
  int short_stripes  = 0;
  bit cutting        = 1'b0;
  int resume_decision;
  int resume_code;
  int resume_coded;

  initial begin : driver
    int word_index;
    int expected_before;
    int code_before;
    int coded_before;
    int roll;
    void'($urandom(seed));
    sent_now = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    word_index      = 0;
    expected_before = 0;
    code_before     = 0;
    coded_before    = 0;
    for (int s = 0; s < stripe_count; s++) begin
      int words_in_stripe;
      int words_to_send;
      words_in_stripe = field(s, F_ROWS) * 256;
      words_to_send   = (field(s, F_START) == CUT) ? words_in_stripe / 2
                      : (field(s, F_START) == SHORT_RESET) ? 1 : words_in_stripe;
      if (field(s, F_START) != 0) begin
        @(negedge clk);
        pix_valid = 1'b0;
        pix_last  = 1'b0;
        sent_now  = 1'b0;
        wait (decisions_seen == expected_before);
        if (check_code) begin
          wait (code_seen == code_before);
        end
        repeat (6) @(negedge clk);
        cutting = (field(s, F_START) == CUT) || (field(s, F_START) == SHORT_RESET);
        if (field(s, F_START) == 2) begin
          latency_stripe = s;
        end
      end
      for (int w = 0; w < words_to_send; w++) begin
        forever begin
          @(negedge clk);
          pix_valid = 1'b0;
          pix_last  = 1'b0;
          sent_now  = 1'b0;
          roll = $urandom_range(99);
          if (credits > reserve && roll >= field(s, F_GAP)) begin
            break;
          end
        end
        pix_valid    = 1'b1;
        pix_data     = words[word_index];
        pix_last     = (w == words_in_stripe - 1);
        ctl_enable   = (w == 0) ? field(s, F_ENABLE) != 0 : $urandom_range(1) != 0;
        ctl_ctx_keep = (w == 0) ? field(s, F_KEEP) != 0 : $urandom_range(1) != 0;
        sent_now     = 1'b1;
        if (w == 0 && s == latency_stripe) begin
          load_edge = edge_count + 1;
        end
        word_index++;
      end
      word_index += words_in_stripe - words_to_send;
      expected_before += field(s, F_COUNT);
      code_before     += field(s, F_CODE);
      coded_before    += int'(field(s, F_ENABLE) != 0);

      // A reset sampled low on exactly two edges, as the reset synchronizer
      // gives for a core reset pulse with no rising edge of clk inside it. The
      // first word reaches the empty pipeline at edge C-1, the reset falls
      // after C0 and rises after C2, so the lane samples it at C1 and C2 only.
      if (cutting && field(s, F_START) == SHORT_RESET) begin
        bit seen;
        short_stripes++;
        seen = 1'b0;
        repeat (10) begin
          @(negedge clk);
          pix_valid = 1'b0;
          pix_last  = 1'b0;
          sent_now  = 1'b0;
          if (dut.latency_start) begin
            seen = 1'b1;
            break;
          end
        end
        if (!seen) begin
          errors++;
          $display("lane_tb: stripe %0d, the first word did not reach an empty pipeline", s);
        end
        resume_decision = expected_before;
        resume_code     = code_before;
        resume_coded    = coded_before;
        repeat (2) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n   = 1'b1;
        cutting = 1'b0;
        resets++;
        short_resets += int'(seen);
      end

      // Core reset in mid-traffic, then the next stripe from its first word
      if (cutting) begin
        @(negedge clk);
        pix_valid = 1'b0;
        pix_last  = 1'b0;
        sent_now  = 1'b0;
        repeat (40) @(negedge clk);
        resume_decision = expected_before;
        resume_code     = code_before;
        resume_coded    = coded_before;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n   = 1'b1;
        cutting = 1'b0;
        resets++;
      end
    end
    @(negedge clk);
    pix_valid = 1'b0;
    pix_last  = 1'b0;
    sent_now  = 1'b0;
  end

  // CODE HOLD
  always @(negedge clk) begin
    if (hold_percent > 0 && $urandom_range(99) < hold_percent) begin
      code_hold <= !code_hold;
    end else if (hold_percent == 0) begin
      code_hold <= 1'b0;
    end
  end

  // DECISION MONITOR
  int coded_stripe   = 0;
  int stripe_first   = 0;
  int latency_seen   = 0;
  int bubble_stripes = 0;

  function automatic int coded_to_stripe(int coded);
    int n;
    n = 0;
    for (int s = 0; s < stripe_count; s++) begin
      if (field(s, F_ENABLE) != 0) begin
        if (n == coded) begin
          return s;
        end
        n++;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n && cutting) begin
      decisions_seen = resume_decision;
      coded_stripe   = resume_coded;
    end
    if (rst_n && dut.dec_valid && !cutting) begin
      logic [10:0] got;
      got = {dut.dec_first, dut.dec_last, dut.dec_bit, dut.dec_ctx};
      if (decisions_seen >= decision_total) begin
        errors++;
        if (errors < 10) begin
          $display("lane_tb: decision %0d beyond the %0d expected", decisions_seen, decision_total);
        end
      end else if (got !== decisions[decisions_seen]) begin
        errors++;
        if (errors < 10) begin
          $display("lane_tb: decision %0d is %03h, expected %03h", decisions_seen, got,
                   decisions[decisions_seen]);
        end
      end
      if (dut.dec_first) begin
        stripe_first = edge_count;
        if (coded_to_stripe(coded_stripe) == latency_stripe && load_edge >= 0
            && hold_percent == 0) begin
          latency_seen = edge_count - load_edge;
          if (latency_seen != 4) begin
            errors++;
            $display("lane_tb: first decision %0d edges after the port register, expected 4",
                     latency_seen);
          end
        end
      end
      if (dut.dec_last) begin
        int s;
        s = coded_to_stripe(coded_stripe);
        if (s >= 0 && field(s, F_NO_BUBBLE) != 0 && hold_percent == 0) begin
          if (edge_count - stripe_first + 1 != field(s, F_COUNT)) begin
            errors++;
            bubble_stripes++;
            $display("lane_tb: stripe %0d took %0d cycles for %0d decisions", s,
                     edge_count - stripe_first + 1, field(s, F_COUNT));
          end
        end
        coded_stripe++;
      end
      decisions_seen++;
    end
  end

  // CODE WORD MONITOR
  // Once code_hold is sampled high, at most eight more code words may follow.
  int hold_edges = 0;
  int hold_words = 0;

  always @(posedge clk) begin
    if (rst_n && dut.hold) begin
      hold_edges++;
      hold_words += int'(code_valid);
      if (hold_edges > 40 && hold_words > 8) begin
        errors++;
        $display("lane_tb: %0d code words under code_hold at edge %0d", hold_words, edge_count);
        hold_words = 0;
      end
    end else begin
      hold_edges = 0;
      hold_words = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n && cutting) begin
      code_seen = resume_code;
    end
    if (rst_n && check_code && code_valid && !cutting) begin
      logic [68:0] got;
      got = {code_end, code_bytes, code_data};
      if (code_seen >= code_total || got !== code[code_seen]) begin
        errors++;
        if (errors < 10) begin
          $display("lane_tb: code word %0d is %018h, expected %018h", code_seen, got,
                   (code_seen < code_total) ? code[code_seen] : 69'd0);
        end
      end
      code_seen++;
    end
  end

  // STATUS
  int write_back_seen = -1;
  int decision_pulses = 0;
  int coding_cycles   = 0;
  int starved_cycles  = 0;
  int buffer_peak     = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      decision_pulses += int'(sts_decision);
      if (sts_decision && write_back_seen < 0 && latency_stripe >= 0 && load_edge >= 0
          && edge_count > load_edge) begin
        write_back_seen = edge_count - load_edge;
      end
      coding_cycles   += int'(sts_coding);
      starved_cycles  += int'(sts_starved);
      if (int'(dut.u_input.buffer_count) > buffer_peak) begin
        buffer_peak = int'(dut.u_input.buffer_count);
      end
      if ($isunknown({pix_credit, code_valid, sts_decision, sts_coding, sts_starved, sts_idle,
                      dut.dec_valid})) begin
        errors++;
        $display("lane_tb: unknown control output at edge %0d", edge_count);
      end
      if (sts_starved && !sts_coding) begin
        errors++;
        $display("lane_tb: sts_starved without sts_coding at edge %0d", edge_count);
      end
      if (sts_idle && sts_coding) begin
        errors++;
        $display("lane_tb: sts_idle with sts_coding at edge %0d", edge_count);
      end
      if (pix_valid && credits <= 0) begin
        errors++;
        $display("lane_tb: word sent without a credit at edge %0d", edge_count);
      end
    end
  end

  // END OF TEST
  int last_progress = 0;
  int progress_edge = 0;

  always @(posedge clk) begin
    if (decisions_seen != last_progress) begin
      last_progress <= decisions_seen;
      progress_edge <= edge_count;
    end else if (edge_count - progress_edge > STALL_LIMIT) begin
      $display("lane_tb: watchdog, no decision for %0d cycles after %0d of %0d", STALL_LIMIT,
               decisions_seen, decision_total);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin : finish
    wait (stripe_count > 0);
    wait (decisions_seen >= decision_total);
    if (check_code) begin
      wait (code_seen >= code_total);
    end
    repeat (200) @(posedge clk);
    if (decisions_seen != decision_total) begin
      errors++;
      $display("lane_tb: %0d decisions, expected %0d", decisions_seen, decision_total);
    end
    if (check_code && code_seen != code_total) begin
      errors++;
      $display("lane_tb: %0d code words, expected %0d", code_seen, code_total);
    end
    if (latency_stripe >= 0 && hold_percent == 0 && latency_seen != 4) begin
      errors++;
      $display("lane_tb: latency stripe not measured");
    end
    if (check_code && latency_stripe >= 0 && hold_percent == 0 && write_back_seen != 6) begin
      errors++;
      $display("lane_tb: first write-back %0d edges after the port register, expected 6",
               write_back_seen);
    end
    if (short_resets != short_stripes) begin
      errors++;
      $display("lane_tb: %0d of %0d two-edge resets followed a word into an empty pipeline",
               short_resets, short_stripes);
    end
    if (sts_coding || !sts_idle) begin
      errors++;
      $display("lane_tb: lane not idle at the end (coding %0b, idle %0b)", sts_coding, sts_idle);
    end
    $display("lane_tb: %0d decisions, %0d code words, %0d coding cycles, %0d starved, %0d decision pulses, write buffer peak %0d, %0d mid-traffic resets (%0d of two edges)",
             decisions_seen, code_seen, coding_cycles, starved_cycles, decision_pulses, buffer_peak, resets,
             short_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("lane_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
