// Template stage: neighbour windows, predictions and per-pixel flags of a word.
module blic_template (
  input  logic        clk,
  input  logic        rst_n,

  // WORD FROM THE ROW STORE
  input  logic        word_valid,
  input  logic        word_row_start,
  input  logic        word_run,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_keep,
  input  logic [31:0] word_current,
  input  logic [31:0] word_above_head,
  input  logic [31:0] word_above_next,
  input  logic [7:0]  word_two_msb,

  // QUEUE TO THE DECISION SEQUENCER
  output logic [1:0]  queue_count,
  input  logic        head_pop,
  output logic        head_valid,
  output logic        head_run,
  output logic [7:0]  head_match,
  output logic [7:0]  head_code_b0,
  output logic [31:0] head_pixels,
  output logic [8:0]  head_current_msb,
  output logic [9:0]  head_above_msb,
  output logic [7:0]  head_two_msb,
  output logic        head_first,
  output logic        head_last,
  output logic        head_keep
);

  // NEIGHBOURS LEFT OF THE WORD
  logic [3:0]  previous_p7;
  logic        previous_p6_msb;
  logic [3:0]  above_previous_p7;
  logic [31:0] above_middle;

  logic [3:0]  left_p7;
  logic        left_p6_msb;
  logic [3:0]  above_left_p7;
  logic [31:0] above;

  assign left_p7       = word_row_start ? 4'd0 : previous_p7;
  assign left_p6_msb   = !word_row_start && previous_p6_msb;
  assign above_left_p7 = word_row_start ? 4'd0 : above_previous_p7;
  assign above         = word_row_start ? word_above_head : above_middle;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      previous_p7       <= word_current[31:28];
      previous_p6_msb   <= word_current[27];
      above_previous_p7 <= above[31:28];
      above_middle      <= word_above_next;
    end
  end

  // PREDICTION
  function automatic logic [3:0] predict(input logic [3:0] a, input logic [3:0] b,
                                         input logic [3:0] c);
    logic [3:0] low;
    logic [3:0] high;
    low  = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (c >= high) begin
      predict = low;
    end else if (c <= low) begin
      predict = high;
    end else begin
      predict = a + b - c;
    end
  endfunction

  logic [7:0][3:0] left_of;
  logic [7:0][3:0] above_of;
  logic [7:0][3:0] corner_of;
  logic [7:0][3:0] expected;
  logic [7:0] match;
  logic [7:0] code_b0;

  always_comb begin
    left_of[0]   = left_p7;
    corner_of[0] = above_left_p7;
    for (int i = 1; i < 8; i++) begin
      left_of[i]   = word_current[4*i-4 +: 4];
      corner_of[i] = above[4*i-4 +: 4];
    end
    for (int i = 0; i < 8; i++) begin
      above_of[i]  = above[4*i +: 4];
      expected[i]  = predict(left_of[i], above_of[i], corner_of[i]);
      match[i]     = (word_current[4*i +: 4] == expected[i]);
      code_b0[i]   = (word_current[4*i+1 +: 3] != expected[i][3:1]);
    end
  end

  // TEMPLATE WINDOWS
  // Bit k of the current window is pixel k-2 of the word, of the above
  // window pixel k-1.
  logic [8:0] current_msb;
  logic [9:0] above_msb;

  always_comb begin
    current_msb[0] = left_p6_msb;
    current_msb[1] = left_p7[3];
    above_msb[0]   = above_left_p7[3];
    above_msb[9]   = word_above_next[3];
    for (int i = 0; i < 8; i++) begin
      above_msb[i+1] = above[4*i+3];
    end
    for (int i = 0; i < 7; i++) begin
      current_msb[i+2] = word_current[4*i+3];
    end
  end

  // QUEUE
  // Three entries hide the SRAM read of the word issued in the last cycle,
  // so that a run word can leave every cycle.
  localparam int ENTRY = 1 + 8 + 8 + 32 + 9 + 10 + 8 + 3;

  logic [2:0][ENTRY-1:0] entry;
  logic [ENTRY-1:0] incoming;
  logic [1:0]       count;
  logic [1:0]       slot;

  assign incoming = {word_keep, word_last, word_first, word_two_msb, above_msb,
                     current_msb, word_current, code_b0, match, word_run};

  assign slot = count - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (word_valid && (slot == 2'(i))) begin
        entry[i] <= incoming;
      end else if (head_pop && (i < 2)) begin
        entry[i] <= entry[(i < 2) ? i + 1 : i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, word_valid} - {1'b0, head_pop};
    end
  end

  assign queue_count = count;
  assign head_valid  = (count != 2'd0);

  assign {head_keep, head_last, head_first, head_two_msb, head_above_msb,
          head_current_msb, head_pixels, head_code_b0, head_match,
          head_run} = entry[0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(word_valid && !head_pop && (count == 2'd3)));
      assert (!(head_pop && (count == 2'd0)));
    end
  end

endmodule
