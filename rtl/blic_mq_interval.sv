// Probability lookup and interval update, stage 2 of the MQ coder.
module blic_mq_interval (
  input  logic        clk,
  input  logic        rst_n,

  // DECISION FROM STAGE 1
  input  logic        in_valid,
  input  logic        in_bit,
  input  logic        in_last,
  input  logic        in_same,        // same context as the previous decision
  input  logic [6:0]  in_state,       // {MPS, index} read from the table

  output logic [6:0]  next_state,     // written back on this edge

  // TO THE CODE REGISTER
  output logic        code_valid,
  output logic        code_last,
  output logic [14:0] code_add,
  output logic [3:0]  code_shift,

  output logic [15:0] final_interval  // A after a segment's last decision
);

  logic [15:0] interval;
  logic [6:0]  bypass_state;

  // STATE SELECT
  // Stage 1 read the table before the previous decision's write-back, so a
  // decision in the same context takes the state that this stage just made.
  logic [6:0] state;
  logic [5:0] index;
  logic       mps;

  assign state = in_same ? bypass_state : in_state;
  assign index = state[5:0];
  assign mps   = state[6];

  // PROBABILITY STATES
  // Qe and the next indices from ITU-T T.800, Annex C, Table C.2, with Qe
  // normalized and its shift count for the renormalization where A = Qe.
  logic [47:0] entry;
  logic [14:0] qe;
  logic [15:0] qe_normal;
  logic [3:0]  qe_shift;
  logic [5:0]  next_mps_index;
  logic [5:0]  next_lps_index;
  logic        switch_mps;

  always_comb begin
    case (index)
      6'd0 : entry = {15'h5601, 16'hAC02, 4'd1 , 6'd1 , 6'd1 , 1'b1};
      6'd1 : entry = {15'h3401, 16'hD004, 4'd2 , 6'd2 , 6'd6 , 1'b0};
      6'd2 : entry = {15'h1801, 16'hC008, 4'd3 , 6'd3 , 6'd9 , 1'b0};
      6'd3 : entry = {15'h0AC1, 16'hAC10, 4'd4 , 6'd4 , 6'd12, 1'b0};
      6'd4 : entry = {15'h0521, 16'hA420, 4'd5 , 6'd5 , 6'd29, 1'b0};
      6'd5 : entry = {15'h0221, 16'h8840, 4'd6 , 6'd38, 6'd33, 1'b0};
      6'd6 : entry = {15'h5601, 16'hAC02, 4'd1 , 6'd7 , 6'd6 , 1'b1};
      6'd7 : entry = {15'h5401, 16'hA802, 4'd1 , 6'd8 , 6'd14, 1'b0};
      6'd8 : entry = {15'h4801, 16'h9002, 4'd1 , 6'd9 , 6'd14, 1'b0};
      6'd9 : entry = {15'h3801, 16'hE004, 4'd2 , 6'd10, 6'd14, 1'b0};
      6'd10: entry = {15'h3001, 16'hC004, 4'd2 , 6'd11, 6'd17, 1'b0};
      6'd11: entry = {15'h2401, 16'h9004, 4'd2 , 6'd12, 6'd18, 1'b0};
      6'd12: entry = {15'h1C01, 16'hE008, 4'd3 , 6'd13, 6'd20, 1'b0};
      6'd13: entry = {15'h1601, 16'hB008, 4'd3 , 6'd29, 6'd21, 1'b0};
      6'd14: entry = {15'h5601, 16'hAC02, 4'd1 , 6'd15, 6'd14, 1'b1};
      6'd15: entry = {15'h5401, 16'hA802, 4'd1 , 6'd16, 6'd14, 1'b0};
      6'd16: entry = {15'h5101, 16'hA202, 4'd1 , 6'd17, 6'd15, 1'b0};
      6'd17: entry = {15'h4801, 16'h9002, 4'd1 , 6'd18, 6'd16, 1'b0};
      6'd18: entry = {15'h3801, 16'hE004, 4'd2 , 6'd19, 6'd17, 1'b0};
      6'd19: entry = {15'h3401, 16'hD004, 4'd2 , 6'd20, 6'd18, 1'b0};
      6'd20: entry = {15'h3001, 16'hC004, 4'd2 , 6'd21, 6'd19, 1'b0};
      6'd21: entry = {15'h2801, 16'hA004, 4'd2 , 6'd22, 6'd19, 1'b0};
      6'd22: entry = {15'h2401, 16'h9004, 4'd2 , 6'd23, 6'd20, 1'b0};
      6'd23: entry = {15'h2201, 16'h8804, 4'd2 , 6'd24, 6'd21, 1'b0};
      6'd24: entry = {15'h1C01, 16'hE008, 4'd3 , 6'd25, 6'd22, 1'b0};
      6'd25: entry = {15'h1801, 16'hC008, 4'd3 , 6'd26, 6'd23, 1'b0};
      6'd26: entry = {15'h1601, 16'hB008, 4'd3 , 6'd27, 6'd24, 1'b0};
      6'd27: entry = {15'h1401, 16'hA008, 4'd3 , 6'd28, 6'd25, 1'b0};
      6'd28: entry = {15'h1201, 16'h9008, 4'd3 , 6'd29, 6'd26, 1'b0};
      6'd29: entry = {15'h1101, 16'h8808, 4'd3 , 6'd30, 6'd27, 1'b0};
      6'd30: entry = {15'h0AC1, 16'hAC10, 4'd4 , 6'd31, 6'd28, 1'b0};
      6'd31: entry = {15'h09C1, 16'h9C10, 4'd4 , 6'd32, 6'd29, 1'b0};
      6'd32: entry = {15'h08A1, 16'h8A10, 4'd4 , 6'd33, 6'd30, 1'b0};
      6'd33: entry = {15'h0521, 16'hA420, 4'd5 , 6'd34, 6'd31, 1'b0};
      6'd34: entry = {15'h0441, 16'h8820, 4'd5 , 6'd35, 6'd32, 1'b0};
      6'd35: entry = {15'h02A1, 16'hA840, 4'd6 , 6'd36, 6'd33, 1'b0};
      6'd36: entry = {15'h0221, 16'h8840, 4'd6 , 6'd37, 6'd34, 1'b0};
      6'd37: entry = {15'h0141, 16'hA080, 4'd7 , 6'd38, 6'd35, 1'b0};
      6'd38: entry = {15'h0111, 16'h8880, 4'd7 , 6'd39, 6'd36, 1'b0};
      6'd39: entry = {15'h0085, 16'h8500, 4'd8 , 6'd40, 6'd37, 1'b0};
      6'd40: entry = {15'h0049, 16'h9200, 4'd9 , 6'd41, 6'd38, 1'b0};
      6'd41: entry = {15'h0025, 16'h9400, 4'd10, 6'd42, 6'd39, 1'b0};
      6'd42: entry = {15'h0015, 16'hA800, 4'd11, 6'd43, 6'd40, 1'b0};
      6'd43: entry = {15'h0009, 16'h9000, 4'd12, 6'd44, 6'd41, 1'b0};
      6'd44: entry = {15'h0005, 16'hA000, 4'd13, 6'd45, 6'd42, 1'b0};
      6'd45: entry = {15'h0001, 16'h8000, 4'd15, 6'd45, 6'd43, 1'b0};
      6'd46: entry = {15'h5601, 16'hAC02, 4'd1 , 6'd46, 6'd46, 1'b0};
      default: entry = {15'h5601, 16'hAC02, 4'd1 , 6'd46, 6'd46, 1'b0};
    endcase
  end

  assign {qe, qe_normal, qe_shift, next_mps_index, next_lps_index, switch_mps} = entry;

  // INTERVAL UPDATE
  logic [15:0] difference;
  logic        exchange;
  logic        keep_scale;
  logic        is_mps;
  logic [15:0] interval_next;
  logic [14:0] add;
  logic [3:0]  shift;

  assign difference = interval - {1'b0, qe};
  assign exchange   = interval < {qe, 1'b0};
  assign keep_scale = interval[15] && (interval[14:0] >= qe);
  assign is_mps     = in_bit == mps;

  always_comb begin
    if (is_mps) begin
      next_state = {mps, next_mps_index};
      if (keep_scale) begin
        next_state    = state;
        interval_next = difference;
        add           = qe;
        shift         = 4'd0;
      end else if (exchange) begin
        interval_next = qe_normal;
        add           = 15'd0;
        shift         = qe_shift;
      end else begin
        interval_next = {difference[14:0], 1'b0};
        add           = qe;
        shift         = 4'd1;
      end
    end else begin
      next_state = {mps ^ switch_mps, next_lps_index};
      if (exchange) begin
        // A - Qe is 0x29FF or more here, so one or two shifts
        add = qe;
        if (difference[14]) begin
          interval_next = {difference[14:0], 1'b0};
          shift         = 4'd1;
        end else begin
          interval_next = {difference[13:0], 2'b00};
          shift         = 4'd2;
        end
      end else begin
        interval_next = qe_normal;
        add           = 15'd0;
        shift         = qe_shift;
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= 16'h8000;
    end else if (in_valid) begin
      interval <= in_last ? 16'h8000 : interval_next;
    end
  end

  always_ff @(posedge clk) begin
    bypass_state <= next_state;
    code_add     <= add;
    code_shift   <= shift;
    code_last    <= in_last;
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      final_interval <= interval_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= in_valid;
    end
  end

endmodule
