// Self-checking testbench of one blic_lane at its own ports, driven by the generated lane cases.
module blic_lane_tb;

  // The clock period comes from a plusarg, so delays are not constant.
  /* verilator lint_off ZERODLY */

  // SIZES
  localparam int MAX_WORDS   = 65536;
  localparam int MAX_CODE    = 16384;
  localparam int MAX_STRIPES = 64;
  localparam int CASE_FORMAT = 1;
  localparam bit [7:0] CASE_MAGIC = 8'h4C;

  // PORT RULES
  localparam int MAX_CREDITS    = 10;   // words credited and not yet sent
  localparam int HOLD_WORDS     = 8;    // code words allowed after code_hold is sampled high
  localparam int HOLD_DRAIN     = 4;    // edges in which issued decisions may still write back
  localparam int FIRST_DECISION = 7;    // port register load to sts_decision, waiting on input
  localparam int CREDIT_START   = 4;    // edges from the reset release to the first credit
  localparam int IDLE_WAIT      = 400;  // edges from the last code word to sts_idle

  // SETTINGS
  localparam int HOLD_RANDOM = 1;
  localparam int HOLD_EVENTS = 2;
  localparam int NO_STRIPE   = 32'hFFFF_FFFF;

  // CLOCK
  real period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic        rst_n = 1'b0;
  logic [31:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_last = 1'b0;
  logic        ctl_enable = 1'b0;
  logic        ctl_ctx_keep = 1'b0;
  logic        code_hold = 1'b0;
  wire         pix_credit;
  wire  [63:0] code_data;
  wire         code_valid;
  wire  [3:0]  code_bytes;
  wire         code_end;
  wire         sts_decision;
  wire         sts_coding;
  wire         sts_starved;
  wire         sts_idle;
  wire  [3:0]  scan_out;

  blic_lane dut (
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

  // CASE FILES
  logic [63:0] settings [16];
  logic [63:0] stripes  [MAX_STRIPES];
  logic [31:0] words    [MAX_WORDS];
  logic [63:0] code     [MAX_CODE];

  int stripe_count;
  int watchdog_cycles = 200000;
  int credit_percent;
  int hold_mode;
  int hold_percent;
  int hold_max;
  int reset_stripe;
  int reset_word;
  int reset_delay;
  int reset_cycles;

  bit stripe_enable    [MAX_STRIPES];
  bit stripe_keep      [MAX_STRIPES];
  bit stripe_load      [MAX_STRIPES];
  bit stripe_wait_idle [MAX_STRIPES];
  int stripe_words     [MAX_STRIPES];
  int stripe_decisions [MAX_STRIPES];
  int stripe_bytes     [MAX_STRIPES];
  int first_word       [MAX_STRIPES];  // index into words
  int first_code       [MAX_STRIPES];  // index into code
  int decisions_before [MAX_STRIPES];  // earlier decisions in the same epoch
  int stripe_sent_edge [MAX_STRIPES];  // edge that loads the first word, 0 if not sent

  string test_name;
  string case_dir;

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

  // RANDOM
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  logic [31:0] random_state = 32'h2545_F491;

  function automatic int next_random(int range);
    random_state = xorshift(random_state);
    return int'(random_state % 32'(range));
  endfunction

  // STATE
  int  edge_count = 0;
  bit  reset_on = 1'b1;
  int  reset_edges = 0;                 // edges sampled in the current reset
  int  released_edges = 0;              // edges since the reset was released
  int  epoch_first = 0;                 // first stripe of the current epoch

  int  send_stripe = 0;                 // stripe of the next word to send
  int  send_word = 0;                   // its word within the stripe
  int  last_first = -1;                 // stripe whose first word was sent last
  int  credits = 0;
  int  credit_pulses = 0;               // credits since the reset was released
  int  first_credit_edge = 0;
  int  cut_wait = -1;                   // edges left before the core reset, when counting
  int  reset_left = 8;                  // edges left in the core reset
  int  idle_edges = 0;
  int  idle_wait = 0;                   // edges spent waiting for sts_idle before a stripe

  int  rx_stripe = 0;                   // stripe of the next expected code word
  int  rx_word = 0;                     // its word within the segment
  int  decisions = 0;                   // decisions in the current epoch
  int  code_words = 0;

  bit  hold_seen = 1'b0;                // code_hold as the lane sampled it at the last edge
  int  hold_edge = 0;                   // first edge of the current hold
  int  hold_words = 0;
  int  last_hold_edge = -100;
  int  hold_left = 0;
  int  hold_pulses = 0;
  int  hold_next_length = 0;
  int  hold_lengths [10] = '{1, 2, 3, 4, 5, 8, 9, 13, 24, 60};

  int  latency_stripe = -1;             // stripe whose first decision is timed
  int  load_stripe = -1;                // stripe whose first decision may wait for a load

  // CASE LOADING
  task automatic load_case();
    int word_index = 0;
    int code_index = 0;
    int epoch_decisions = 0;
    for (int i = 0; i < 16; i++)
      settings[i] = 'x;
    for (int i = 0; i < MAX_WORDS; i++)
      words[i] = '0;

    $readmemh({case_dir, "/", test_name, "/settings.hex"}, settings);
    $readmemh({case_dir, "/", test_name, "/stripes.hex"}, stripes);
    $readmemh({case_dir, "/", test_name, "/words.hex"}, words);
    $readmemh({case_dir, "/", test_name, "/code.hex"}, code);
    if ($isunknown(settings[0]) || settings[0][63:56] != CASE_MAGIC
        || int'(settings[0][55:48]) != CASE_FORMAT)
      fail($sformatf("%s/%s/settings.hex is missing or of another format", case_dir, test_name));

    stripe_count = int'(settings[0][47:32]);
    watchdog_cycles = int'(settings[0][31:0]);
    credit_percent = int'(settings[1]);
    hold_mode = int'(settings[2]);
    hold_percent = int'(settings[3]);
    hold_max = int'(settings[4]);
    random_state = settings[5][31:0] ^ 32'h2545_F491;
    reset_stripe = int'(settings[6][31:0]);
    reset_word = int'(settings[7]);
    reset_delay = int'(settings[8]);
    reset_cycles = int'(settings[9]);
    if (stripe_count < 1 || stripe_count > MAX_STRIPES || hold_max < 1)
      fail($sformatf("settings.hex gives %0d stripes and hold_max %0d", stripe_count, hold_max));

    for (int s = 0; s < stripe_count; s++) begin
      if ($isunknown(stripes[s]))
        fail($sformatf("stripes.hex has no entry %0d", s));
      stripe_enable[s] = stripes[s][63];
      stripe_keep[s] = stripes[s][62];
      stripe_load[s] = stripes[s][61];
      stripe_wait_idle[s] = stripes[s][60];
      stripe_words[s] = 256 * int'(stripes[s][59:48]);
      stripe_decisions[s] = int'(stripes[s][47:24]);
      stripe_bytes[s] = int'(stripes[s][23:0]);
      first_word[s] = word_index;
      first_code[s] = code_index;
      decisions_before[s] = epoch_decisions;
      stripe_sent_edge[s] = 0;
      word_index = word_index + stripe_words[s];
      code_index = code_index + (stripe_bytes[s] + 7) / 8;
      epoch_decisions = s == reset_stripe ? 0 : epoch_decisions + stripe_decisions[s];
      if (stripe_enable[s] == (stripe_bytes[s] == 0))
        fail($sformatf("stripes.hex entry %0d: enable %0d with %0d bytes", s, stripe_enable[s],
                       stripe_bytes[s]));
    end
    if (word_index > MAX_WORDS || code_index > MAX_CODE)
      fail("the case does not fit the bench arrays");
    if (code_index > 0 && $isunknown(code[code_index - 1]))
      fail("code.hex is shorter than stripes.hex says");
    rx_stripe = next_coded(0);
  endtask

  // the next stripe at or after 'from' that sends code words
  function automatic int next_coded(int from);
    for (int s = from; s < stripe_count; s++)
      if (stripe_enable[s])
        return s;
    return stripe_count;
  endfunction

  function automatic int decisions_sent();
    int limit = 0;
    for (int s = epoch_first; s < stripe_count && stripe_sent_edge[s] != 0; s++) begin
      if (s > epoch_first && s - 1 == reset_stripe)
        break;
      limit = limit + stripe_decisions[s];
    end
    return limit;
  endfunction

  function automatic int epoch_last();
    return reset_stripe >= epoch_first && reset_stripe < stripe_count ? reset_stripe : stripe_count - 1;
  endfunction

  function automatic bit all_sent();
    return send_stripe >= stripe_count;
  endfunction

  function automatic bit drained();
    return all_sent() && next_coded(rx_stripe) >= stripe_count;
  endfunction

  // CODE WORDS
  task automatic receive_code();
    logic [63:0] expected;
    logic [63:0] mask;
    int words_in_segment;
    int expected_bytes;
    bit expected_end;

    rx_stripe = next_coded(rx_stripe);
    if (rx_stripe > epoch_last() || stripe_sent_edge[rx_stripe] == 0) begin
      if (last_first >= 0 && !stripe_enable[last_first])
        fail($sformatf("code word 0x%016h while only disabled stripe %0d is open",
                       code_data, last_first));
      else
        fail($sformatf("code word 0x%016h with no coded stripe open", code_data));
      return;
    end

    words_in_segment = (stripe_bytes[rx_stripe] + 7) / 8;
    expected_end = rx_word == words_in_segment - 1;
    expected_bytes = expected_end ? stripe_bytes[rx_stripe] - 8 * rx_word : 8;
    expected = code[first_code[rx_stripe] + rx_word];
    mask = expected_bytes == 8 ? '1 : (64'd1 << (8 * expected_bytes)) - 64'd1;
    if (code_bytes !== 4'(expected_bytes) || code_end !== expected_end)
      fail($sformatf("stripe %0d code word %0d: code_bytes %0d, code_end %b, expected %0d and %b",
                     rx_stripe, rx_word, code_bytes, code_end, expected_bytes, expected_end));
    if ((code_data & mask) !== (expected & mask))
      fail($sformatf("stripe %0d code word %0d: 0x%016h, expected 0x%016h under mask 0x%016h",
                     rx_stripe, rx_word, code_data, expected, mask));
    code_words = code_words + 1;

    if (!expected_end) begin
      rx_word = rx_word + 1;
      return;
    end

    // Every decision of the stripe is written back before its last code word.
    if (decisions < decisions_before[rx_stripe] + stripe_decisions[rx_stripe])
      fail($sformatf("stripe %0d ends its segment after %0d of its %0d decisions", rx_stripe,
                     decisions - decisions_before[rx_stripe], stripe_decisions[rx_stripe]));
    rx_stripe = next_coded(rx_stripe + 1);
    rx_word = 0;
  endtask

  // HOLD PULSES
  task automatic start_hold(int length);
    hold_left = length;
    hold_pulses = hold_pulses + 1;
  endtask

  function automatic int event_length();
    int length = hold_lengths[hold_next_length];
    hold_next_length = (hold_next_length + 1) % 10;
    return length;
  endfunction

  // MONITOR AND DRIVER
  // Outputs are sampled on the rising edge, before the lane's registers
  // update, and inputs are driven after it.
  always @(posedge clk) begin
    bit send;
    bit event_decision;
    bit event_segment;
    bit event_first;
    int word_index;

    edge_count = edge_count + 1;
    event_decision = 1'b0;
    event_segment = 1'b0;
    event_first = 1'b0;

    if (edge_count > watchdog_cycles)
      fail($sformatf("watchdog: %0d cycles, %0d of %0d stripes sent, code words of stripe %0d due",
                     edge_count, send_stripe, stripe_count, rx_stripe));

    // RESET
    if (reset_on) begin
      if (reset_edges >= 1 && {pix_credit, code_valid, sts_decision, sts_coding, sts_starved,
                               sts_idle} !== 6'd0)
        fail($sformatf("during the core reset: pix_credit %b, code_valid %b, sts_decision %b, sts_coding %b, sts_starved %b, sts_idle %b",
                       pix_credit, code_valid, sts_decision, sts_coding, sts_starved, sts_idle));
      reset_edges = reset_edges + 1;
    end else begin
      released_edges = released_edges + 1;
      if ($isunknown({pix_credit, code_valid, sts_decision, sts_coding, sts_starved, sts_idle}))
        fail($sformatf("unknown output after the reset: pix_credit %b, code_valid %b, sts_decision %b, sts_coding %b, sts_starved %b, sts_idle %b",
                       pix_credit, code_valid, sts_decision, sts_coding, sts_starved, sts_idle));
      if (code_valid && $isunknown({code_data, code_bytes, code_end}))
        fail("code_data, code_bytes or code_end unknown with code_valid");

      // CREDITS
      // The ten initial credits come on consecutive edges.
      if (pix_credit) begin
        if (credit_pulses == 0)
          first_credit_edge = edge_count;
        credit_pulses = credit_pulses + 1;
        credits = credits + 1;
        if (credits > MAX_CREDITS)
          fail($sformatf("%0d credits held, at most %0d are allowed", credits, MAX_CREDITS));
      end
      if (credit_pulses == 0 && released_edges > CREDIT_START)
        fail($sformatf("no credit %0d edges after the reset", released_edges));
      if (credit_pulses > 0 && credit_pulses < MAX_CREDITS && !pix_credit
          && edge_count < first_credit_edge + MAX_CREDITS)
        fail($sformatf("initial credits stop after %0d", credit_pulses));

      // HOLD
      if (hold_seen && hold_edge == 0) begin
        hold_edge = edge_count - 1;
        hold_words = 0;
      end
      if (!hold_seen)
        hold_edge = 0;
      if (hold_seen)
        last_hold_edge = edge_count - 1;

      // CODE WORDS
      if (code_valid) begin
        if (hold_edge != 0) begin
          hold_words = hold_words + 1;
          if (hold_words > HOLD_WORDS)
            fail($sformatf("code word %0d since code_hold was sampled high at edge %0d",
                           hold_words, hold_edge));
        end
        receive_code();
        event_segment = rx_stripe < stripe_count && stripe_sent_edge[rx_stripe] != 0
                     && (rx_word == 0 || rx_word == (stripe_bytes[rx_stripe] + 7) / 8 - 1);
      end

      // DECISIONS
      if (sts_decision) begin
        decisions = decisions + 1;
        event_decision = 1'b1;
        if (decisions > decisions_sent())
          fail($sformatf("decision %0d of the epoch, but the stripes sent so far hold %0d",
                         decisions, decisions_sent()));
        if (hold_edge != 0 && edge_count > hold_edge + HOLD_DRAIN)
          fail($sformatf("decision %0d edges after code_hold was sampled high at edge %0d",
                         edge_count - hold_edge, hold_edge));
        if (!sts_coding)
          fail("sts_decision without sts_coding");
        if (latency_stripe >= 0) begin
          if (edge_count != stripe_sent_edge[latency_stripe] + FIRST_DECISION)
            fail($sformatf("stripe %0d: first decision %0d edges after the port register took its first word, expected %0d",
                           latency_stripe, edge_count - stripe_sent_edge[latency_stripe],
                           FIRST_DECISION));
          latency_stripe = -1;
        end
        if (load_stripe >= 0 && decisions > decisions_before[load_stripe])
          load_stripe = -1;
      end
      if (latency_stripe >= 0 && edge_count > stripe_sent_edge[latency_stripe] + FIRST_DECISION)
        fail($sformatf("stripe %0d: no decision %0d edges after the port register took its first word",
                       latency_stripe, FIRST_DECISION));

      // STATUS
      if (sts_idle && sts_coding)
        fail("sts_idle together with sts_coding");
      if (sts_starved && !sts_coding)
        fail("sts_starved without sts_coding");
      // A context load stalls the coder once the stripe before has written back its last decision.
      if (sts_coding && !sts_decision && !sts_starved
          && !(load_stripe >= 0 && decisions >= decisions_before[load_stripe])
          && edge_count > last_hold_edge + HOLD_DRAIN + 2)
        fail("a cycle of the coding window with neither a decision nor sts_starved");

      // A stripe that has made a decision keeps the lane busy until its last code word.
      if (sts_idle && rx_stripe <= epoch_last() && stripe_sent_edge[rx_stripe] != 0
          && decisions - int'(sts_decision) > decisions_before[rx_stripe])
        fail($sformatf("sts_idle while stripe %0d has made %0d decisions and %0d of its code words are due",
                       rx_stripe, decisions - decisions_before[rx_stripe],
                       (stripe_bytes[rx_stripe] + 7) / 8 - rx_word));
      idle_edges = sts_idle ? idle_edges + 1 : 0;
    end

    hold_seen = code_hold;

    // CORE RESET
    // The power-up reset ends on its own count, and the run's reset cuts a
    // stripe a set number of edges after one of its words.
    if (reset_left > 0) begin
      reset_left = reset_left - 1;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        reset_on = 1'b0;
        released_edges = 0;
        credit_pulses = 0;
      end
    end else if (cut_wait == 0) begin
      $display("[%0t] core reset in stripe %0d after %0d decisions and %0d code words",
               $time, reset_stripe, decisions, code_words);
      cut_wait = -1;
      reset_left = reset_cycles;
      rst_n <= 1'b0;
      reset_on = 1'b1;
      reset_edges = 0;
      credits = 0;
      decisions = 0;
      latency_stripe = -1;
      load_stripe = -1;
      epoch_first = reset_stripe + 1;
      send_stripe = reset_stripe + 1;
      send_word = 0;
      last_first = -1;
      rx_stripe = next_coded(reset_stripe + 1);
      rx_word = 0;
      hold_left = 0;
    end else if (cut_wait > 0) begin
      cut_wait = cut_wait - 1;
    end

    // PIXEL WORDS
    if (!reset_on && !all_sent() && send_word == 0 && stripe_wait_idle[send_stripe]
        && rx_stripe >= send_stripe && !sts_idle)
      idle_wait = idle_wait + 1;
    else
      idle_wait = 0;
    if (idle_wait > IDLE_WAIT)
      fail($sformatf("sts_idle stays low %0d cycles after the segments before stripe %0d have arrived",
                     idle_wait, send_stripe));

    send = 1'b0;
    if (!reset_on && cut_wait < 0 && credits > 0 && !all_sent()) begin
      if (send_word != 0)
        send = next_random(100) < credit_percent;
      else if (!stripe_wait_idle[send_stripe])
        send = next_random(100) < credit_percent;
      else
        send = rx_stripe >= send_stripe && idle_edges >= 4 && !code_hold && hold_left == 0;
    end

    if (send) begin
      word_index = first_word[send_stripe] + send_word;
      pix_valid <= 1'b1;
      pix_data <= words[word_index];
      pix_last <= send_word == stripe_words[send_stripe] - 1;
      credits = credits - 1;
      if (send_word == 0) begin
        ctl_enable <= stripe_enable[send_stripe];
        ctl_ctx_keep <= stripe_keep[send_stripe];
        stripe_sent_edge[send_stripe] = edge_count + 1;
        last_first = send_stripe;
        event_first = 1'b1;
        if (stripe_enable[send_stripe] && stripe_wait_idle[send_stripe] && !stripe_load[send_stripe])
          latency_stripe = send_stripe;
        if (stripe_enable[send_stripe] && stripe_load[send_stripe])
          load_stripe = send_stripe;
      end else begin
        ctl_enable <= next_random(2) == 1;
        ctl_ctx_keep <= next_random(2) == 1;
      end
      if (send_stripe == reset_stripe && send_word == reset_word)
        cut_wait = reset_delay;
      send_word = send_word + 1;
      if (send_word == stripe_words[send_stripe]) begin
        send_stripe = send_stripe + 1;
        send_word = 0;
      end
    end else begin
      pix_valid <= 1'b0;
      pix_data <= xorshift(random_state ^ 32'(edge_count));
      pix_last <= next_random(2) == 1;
      ctl_enable <= next_random(2) == 1;
      ctl_ctx_keep <= next_random(2) == 1;
    end

    // CODE HOLD
    // A pulse starts only after a low cycle, and none while a first
    // decision is being timed.
    if (hold_left > 0) begin
      code_hold <= 1'b1;
      hold_left = hold_left - 1;
    end else begin
      code_hold <= 1'b0;
      if (!reset_on && !code_hold && latency_stripe < 0) begin
        if ((hold_mode & HOLD_RANDOM) != 0 && next_random(100) < hold_percent) begin
          start_hold(1 + next_random(hold_max));
        end else if ((hold_mode & HOLD_EVENTS) != 0
                     && ((event_decision && next_random(100) < hold_percent) || event_segment
                         || event_first)) begin
          start_hold(event_length());
        end
      end
    end
  end

  // MAIN
  initial begin
    int settle;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "mixed";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases/lane";
    load_case();

    // all stripes sent and all code words received
    wait (drained());

    // The lane goes idle once its flush and store are done, and stays so.
    settle = 0;
    while (idle_edges == 0) begin
      @(negedge clk);
      settle = settle + 1;
      if (settle > IDLE_WAIT)
        fail("sts_idle stays low after the run has drained");
    end
    repeat (100) @(negedge clk);
    if (idle_edges < 100)
      fail($sformatf("sts_idle falls again after the run has drained (%0d edges high)", idle_edges));
    if (decisions != stripe_decisions[epoch_last()] + decisions_before[epoch_last()])
      fail($sformatf("%0d decisions in the last epoch, expected %0d", decisions,
                     stripe_decisions[epoch_last()] + decisions_before[epoch_last()]));
    if (credits != MAX_CREDITS)
      fail($sformatf("%0d credits held after the run, expected all %0d back", credits, MAX_CREDITS));

    $display("%s: %0d cycles, %0d code words, %0d decisions in the last epoch, %0d hold pulses",
             test_name, edge_count, code_words, decisions, hold_pulses);
    passed = 1'b1;
    $finish;
  end

endmodule
