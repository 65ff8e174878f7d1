// Code register C, bit counter CT and byte register B, stages 3 and 4 of the MQ coder.
module blic_mq_code_register (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE INTERVAL STAGE
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [14:0] in_add,
  input  logic [3:0]  in_shift,

  // SEGMENT BYTES OF ONE DECISION
  output logic [1:0]  emit_count,
  output logic [7:0]  emit_byte0,
  output logic [7:0]  emit_byte1,

  // STATE AFTER A SEGMENT'S LAST DECISION
  output logic        final_ready,
  output logic [15:0] final_low,
  output logic [11:0] final_high,
  output logic [3:0]  final_count,
  output logic [7:0]  final_byte,
  output logic        final_initial,

  output logic        busy
);

  // STAGE 3: LOW HALF OF C
  // C[15:0] lines up with A and takes the addition. What leaves it is
  // handed on as a carry into C[27:16] and the bits shifted out at the top.
  logic [15:0] low;
  logic [16:0] low_sum;
  logic [30:0] low_shifted;

  assign low_sum     = {1'b0, low} + {2'b00, in_add};
  assign low_shifted = {15'd0, low_sum[15:0]} << in_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= 16'd0;
    end else if (in_valid) begin
      low <= in_last ? 16'd0 : low_shifted[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      final_low <= low_shifted[15:0];
    end
  end

  logic        high_valid;
  logic        high_last;
  logic        high_carry;
  logic [14:0] high_spill;
  logic [3:0]  high_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    high_last  <= in_last;
    high_carry <= low_sum[16];
    high_spill <= low_shifted[30:16];
    high_shift <= in_shift;
  end

  // STAGE 4: HIGH HALF OF C, CT AND BYTE-OUT
  logic [11:0] high;
  logic [3:0]  count;
  logic [7:0]  byte_reg;
  logic        initial_pending;     // the segment's initial B is not out yet

  logic [11:0] high_sum;
  logic [26:0] shifted;
  logic        byte_ff;
  logic        byte_fe;

  assign high_sum = high + {11'd0, high_carry};
  assign shifted  = ({15'd0, high_sum} << high_shift) | {12'd0, high_spill};
  assign byte_ff  = byte_reg == 8'hFF;
  assign byte_fe  = byte_reg == 8'hFE;

  // First byte-out after CT shifts
  logic        first_out;
  logic [3:0]  rest;
  logic        carry_out;
  logic [8:0]  window1;             // C[27:19] at the byte-out
  logic        stuff1;
  logic [7:0]  byte1;
  logic [3:0]  gap1;

  assign first_out = high_shift >= count;
  assign rest      = high_shift - count;
  assign carry_out = (count <= 4'd11) && high_sum[4'd11 - count];
  assign window1   = 9'(((high_sum << count) | 12'(high_spill >> rest)) >> 3);
  assign stuff1    = byte_ff || (byte_fe && carry_out);
  assign byte1     = stuff1 ? {byte_ff && window1[8], window1[7:1]} : window1[7:0];
  assign gap1      = stuff1 ? 4'd7 : 4'd8;

  // Second byte-out. No addition comes between the two, so C[27] is clear
  // and the byte after a stuffed one can't be 0xFF again: a decision makes
  // at most two byte-outs.
  logic        second_out;
  logic [3:0]  rest2;
  logic [7:0]  window2;             // C[26:19] at the byte-out
  logic        stuff2;
  logic [7:0]  byte2;

  assign second_out = first_out && (rest >= gap1);
  assign rest2      = rest - gap1;
  assign window2    = 8'(shifted >> (rest2 + 4'd3));
  assign stuff2     = byte1 == 8'hFF;
  assign byte2      = stuff2 ? {1'b0, window2[7:1]} : window2;

  // Next state
  logic [3:0]  count_next;
  logic [11:0] keep_mask;
  logic [11:0] high_next;
  logic [7:0]  byte_next;

  always_comb begin
    if (second_out) begin
      count_next = (stuff2 ? 4'd7 : 4'd8) - rest2;
    end else if (first_out) begin
      count_next = gap1 - rest;
    end else begin
      count_next = count - high_shift;
    end
  end

  // After a byte-out C keeps bits [10-CT:0] of its upper half
  assign keep_mask = first_out ? (12'h7FF >> count_next) : 12'hFFF;
  assign high_next = shifted[11:0] & keep_mask;
  assign byte_next = second_out ? byte2 : (first_out ? byte1 : byte_reg);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high            <= 12'd0;
      count           <= 4'd12;
      byte_reg        <= 8'd0;
      initial_pending <= 1'b1;
    end else if (high_valid) begin
      if (high_last) begin
        high            <= 12'd0;
        count           <= 4'd12;
        byte_reg        <= 8'd0;
        initial_pending <= 1'b1;
      end else begin
        high            <= high_next;
        count           <= count_next;
        byte_reg        <= byte_next;
        initial_pending <= initial_pending && !first_out;
      end
    end
  end

  // EMITTED BYTES
  // The byte B held before the first byte-out goes out with the carry added,
  // except after 0xFF, where the carry went into the stuffed bit instead.
  logic [7:0] first_byte;
  logic       first_kept;

  assign first_byte = byte_ff ? byte_reg : byte_reg + {7'd0, carry_out};
  assign first_kept = high_valid && first_out && !initial_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_count <= 2'd0;
    end else begin
      emit_count <= {1'b0, first_kept} + {1'b0, high_valid && second_out};
    end
  end

  always_ff @(posedge clk) begin
    emit_byte0 <= first_kept ? first_byte : byte1;
    emit_byte1 <= byte1;
  end

  // FINAL STATE FOR THE FLUSH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_ready <= 1'b0;
    end else begin
      final_ready <= high_valid && high_last;
    end
  end

  always_ff @(posedge clk) begin
    if (high_valid && high_last) begin
      final_high    <= high_next;
      final_count   <= count_next;
      final_byte    <= byte_next;
      final_initial <= initial_pending && !first_out;
    end
  end

  assign busy = high_valid || (emit_count != 2'd0) || final_ready;

endmodule
