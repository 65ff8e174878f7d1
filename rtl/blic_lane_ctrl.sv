// Lane control: stripe sequencing, context load, code hold and status.
module blic_lane_ctrl (
  input  logic clk,
  input  logic rst_n,

  // PORTS
  input  logic code_hold,
  output logic sts_coding,
  output logic sts_starved,
  output logic sts_idle,

  // DECISION SEQUENCER
  input  logic next_valid,
  input  logic next_first,
  input  logic next_keep,
  input  logic issue,
  input  logic issue_last,
  output logic stall,
  output logic hold,

  // INPUT
  input  logic stripe_start,

  // CODER
  output logic load_req,
  input  logic load_busy,
  input  logic ctx_valid,
  input  logic coder_busy,
  input  logic packer_busy
);

  // CODE HOLD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= code_hold;
    end
  end

  // CONTEXT LOAD
  // A keep stripe that follows a keep-clear stripe loads the stored states
  // before its first decision. The wait state lets load_busy rise first.
  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_START,
    LOAD_WAIT
  } load_state_t;

  load_state_t load_state;
  logic        previous_keep;   // keep of the last stripe that coded
  logic        loaded;
  logic        need_load;

  assign need_load = next_valid && next_first && next_keep && !previous_keep
                  && ctx_valid && !loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state    <= LOAD_IDLE;
      load_req      <= 1'b0;
      loaded        <= 1'b0;
      previous_keep <= 1'b0;
    end else begin
      load_req <= 1'b0;
      case (load_state)
        LOAD_IDLE: begin
          if (need_load) begin
            load_req   <= 1'b1;
            load_state <= LOAD_START;
          end
        end
        LOAD_START: begin
          load_state <= LOAD_WAIT;
        end
        default: begin
          if (!load_busy) begin
            loaded     <= 1'b1;
            load_state <= LOAD_IDLE;
          end
        end
      endcase
      if (issue && next_first) begin
        previous_keep <= next_keep;
        loaded        <= 1'b0;
      end
    end
  end

  assign stall = hold || need_load || (load_state != LOAD_IDLE);

  // CODING WINDOW
  // Stripes whose first word has arrived and whose last decision has not
  // been issued keep the window open across stripe turnarounds.
  logic [2:0] pending;
  logic       window;
  logic       window_now;
  logic       starved_now;
  logic [2:0] coding_delay;
  logic [2:0] starved_delay;

  assign window_now  = issue || (window && (pending != 3'd0));
  assign starved_now = window_now && !issue && !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 3'd0;
    end else begin
      pending <= pending + {2'd0, stripe_start} - {2'd0, issue_last};
    end
  end

  // Three more registers line the status up with the coder's write-back
  // of the same decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coding_delay  <= 3'd0;
      starved_delay <= 3'd0;
      sts_coding    <= 1'b0;
      sts_starved   <= 1'b0;
      sts_idle      <= 1'b0;
    end else begin
      coding_delay  <= {coding_delay[1:0], window_now};
      starved_delay <= {starved_delay[1:0], starved_now};
      sts_coding    <= coding_delay[2];
      sts_starved   <= starved_delay[2];
      sts_idle      <= !coding_delay[2] && !coder_busy && !packer_busy;
    end
  end

  assign window = coding_delay[0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(stripe_start && !issue_last && (pending == 3'd7)));
      assert (!(issue_last && !stripe_start && (pending == 3'd0)));
    end
  end

endmodule
