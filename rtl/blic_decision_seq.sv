// Decision sequencer: one binarization decision a cycle from the template queue.
module blic_decision_seq (
  input  logic        clk,
  input  logic        rst_n,

  // WORD AT THE QUEUE HEAD
  input  logic        head_valid,
  input  logic        head_run,
  input  logic [7:0]  head_match,
  input  logic [7:0]  head_code_b0,
  input  logic [31:0] head_pixels,
  input  logic [8:0]  head_current_msb,
  input  logic [9:0]  head_above_msb,
  input  logic [7:0]  head_two_msb,
  input  logic        head_first,
  input  logic        head_last,
  input  logic        head_keep,
  output logic        head_pop,

  // CONTROL
  input  logic        stall,
  output logic        issue,
  output logic        issue_last,
  output logic        next_first,   // the next decision opens a stripe

  // DECISION REGISTER
  output logic        seq_valid,
  output logic [1:0]  seq_kind,
  output logic        seq_bit,
  output logic [2:0]  seq_pixel,
  output logic        seq_first,
  output logic        seq_last,
  output logic        seq_keep,
  output logic [8:0]  seq_current_msb,
  output logic [9:0]  seq_above_msb,
  output logic [7:0]  seq_two_msb
);

  typedef enum logic [2:0] {
    RUN,
    MATCH,
    GRAY3,
    GRAY2,
    GRAY1,
    GRAY0
  } step_t;

  localparam logic [1:0] KIND_RUN   = 2'd0;
  localparam logic [1:0] KIND_MATCH = 2'd1;
  localparam logic [1:0] KIND_GRAY3 = 2'd2;
  localparam logic [1:0] KIND_GRAY  = 2'd3;

  step_t      step;
  logic [2:0] pixel;

  // NEXT DECISION
  logic [3:0] value;
  logic [1:0] kind;
  logic       decision;
  logic       pixel_end;
  logic       word_end;
  step_t      step_next;

  assign value = head_pixels[4*pixel +: 4];

  always_comb begin
    kind      = KIND_GRAY;
    decision  = value[0];
    pixel_end = 1'b0;
    word_end  = 1'b0;
    step_next = MATCH;
    case (step)
      RUN: begin
        kind      = KIND_RUN;
        decision  = head_run;
        word_end  = head_run;
        step_next = MATCH;
      end
      MATCH: begin
        kind      = KIND_MATCH;
        decision  = head_match[pixel];
        pixel_end = head_match[pixel];
        step_next = GRAY3;
      end
      GRAY3: begin
        kind      = KIND_GRAY3;
        decision  = value[3];
        step_next = GRAY2;
      end
      GRAY2: begin
        decision  = value[2];
        step_next = GRAY1;
      end
      GRAY1: begin
        decision  = value[1];
        pixel_end = !head_code_b0[pixel];
        step_next = GRAY0;
      end
      default: begin
        decision  = value[0];
        pixel_end = 1'b1;
      end
    endcase
    if (pixel_end && (pixel == 3'd7)) begin
      word_end = 1'b1;
    end
  end

  assign issue      = head_valid && !stall;
  assign head_pop   = issue && word_end;
  assign issue_last = issue && word_end && head_last;
  assign next_first = head_valid && head_first && (step == RUN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step  <= RUN;
      pixel <= 3'd0;
    end else if (issue) begin
      if (word_end) begin
        step  <= RUN;
        pixel <= 3'd0;
      end else if (pixel_end) begin
        step  <= MATCH;
        pixel <= pixel + 3'd1;
      end else begin
        step <= step_next;
      end
    end
  end

  // DECISION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
    end else begin
      seq_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      seq_kind        <= kind;
      seq_bit         <= decision;
      seq_pixel       <= pixel;
      seq_first       <= head_first && (step == RUN);
      seq_last        <= head_last && word_end;
      seq_keep        <= head_keep;
      seq_current_msb <= head_current_msb;
      seq_above_msb   <= head_above_msb;
      seq_two_msb     <= head_two_msb;
    end
  end

endmodule
